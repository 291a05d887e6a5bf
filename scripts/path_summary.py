import re
import sys

# Each path of a full timing report: its ends, slack, data stages, largest fanout, and the clock arrival at the
# launching and capturing pins, for the run records.
ROW = re.compile(r"^\s*(?:(\d+)\s+\S+\s+\S+\s+)?(?:\S+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split("\n", 1)[0].strip()
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (.+)$", block, re.M).group(1).strip()
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            sys.exit(f"path summary: no slack for {end}")
        launch, capture = block.split("data arrival time", 1)
        rows = [ROW.match(line) for line in launch.splitlines()]
        rows = [row for row in rows if row]
        clock_pins = [row for row in rows if row.group(5).endswith("/CLK") or row.group(5).endswith("/clk")]
        launch_latency = float(clock_pins[0].group(3)) if clock_pins else None
        data = rows[rows.index(clock_pins[0]) + 1:] if clock_pins else [row for row in rows if "(in)" not in row.group(0)]
        stages = [row for row in data if row.group(1)]
        fanout = max((int(row.group(1)) for row in stages), default=0)
        period = re.search(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)", capture, re.M)
        capture_rows = [ROW.match(line) for line in capture.splitlines()]
        capture_pins = [row for row in capture_rows if row and (row.group(5).endswith("/CLK") or row.group(5).endswith("/clk"))]
        capture_latency = None
        if capture_pins and period:
            capture_latency = float(capture_pins[0].group(3)) - float(period.group(2))
        yield {
            "group": group, "start": start, "end": end, "slack": float(slack.group(1)),
            "stages": len(stages), "fanout": fanout, "launch": launch_latency, "capture": capture_latency,
        }


def picoseconds(value):
    return "-" if value is None else f"{1000 * value:.1f}"


def main():
    for report in sys.argv[1:]:
        with open(report) as handle:
            text = handle.read()
        found = list(paths(text))
        if not found:
            sys.exit(f"path summary: no path in {report}")
        print(f"# {report}")
        print("group\tslack_ps\tstages\tfanout\tlaunch_ps\tcapture_ps\tstart\tend")
        for path in found:
            print("\t".join([path["group"], picoseconds(path["slack"]), str(path["stages"]), str(path["fanout"]),
                             picoseconds(path["launch"]), picoseconds(path["capture"]), path["start"], path["end"]]))


if __name__ == "__main__":
    main()
