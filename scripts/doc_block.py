import re
import textwrap
from pathlib import Path


class BlockError(Exception):
    pass


def replace_block(document, name, lines):
    """Put lines between the comments '.. begin NAME' and '.. end NAME' of an RST document."""
    path = Path(document)
    if not path.is_file():
        raise BlockError(f"no document at {path}")
    text = path.read_text()
    pattern = re.compile(rf"^\.\. begin {re.escape(name)}\n.*?^\.\. end {re.escape(name)}\n", re.MULTILINE | re.DOTALL)
    found = pattern.findall(text)
    if len(found) != 1:
        raise BlockError(f"{path} has {len(found)} blocks named {name}, not one")
    block = f".. begin {name}\n\n" + "\n".join(lines) + f"\n\n.. end {name}\n"
    path.write_text(pattern.sub(lambda match: block, text))


def simple_table(header, rows):
    """An RST simple table. A header cell may hold two lines, split by a newline."""
    header_lines = [cell.split("\n") for cell in header]
    depth = max(len(cell) for cell in header_lines)
    header_lines = [cell + [""] * (depth - len(cell)) for cell in header_lines]
    widths = [max([len(line) for line in header_lines[column]] + [len(row[column]) for row in rows])
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    # A second header line continues the first only while its first cell is empty.
    output = [rule]
    output += [line([cell[level] for cell in header_lines]) for level in range(depth)]
    output.append(rule)
    output += [line(row) for row in rows]
    output.append(rule)
    return output


def paragraph(text):
    return textwrap.wrap(text, width=116)
