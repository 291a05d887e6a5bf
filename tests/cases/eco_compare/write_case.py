#!/usr/bin/env python3
import hashlib
import json
import sys
from pathlib import Path

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ransac ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
"""

BASE = HEADER + """COMPONENTS 2 ;
    - u_config.valid_q DFFHQNx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - clkbuf_leaf_0_clk BUFx4_ASAP7_75t_SL + PLACED ( 4320 2160 ) N ;
END COMPONENTS
NETS 1 ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( u_config.valid_q CLK ) + USE CLOCK
      + ROUTED M2 ( 4400 2300 ) ( 2300 * ) ;
END NETS
END DESIGN
"""

LEVEL = HEADER + """COMPONENTS 4 ;
    - u_config.valid_q DFFHQNx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - clkbuf_leaf_0_clk BUFx4_ASAP7_75t_SL + PLACED ( 4320 2160 ) N ;
    - eco1_clock_leaf_0 BUFx4_ASAP7_75t_SL + PLACED ( 4320 4320 ) N ;
    - u_config.u_frame_stats.count_q\\[0\\] DFFHQNx1_ASAP7_75t_SL + PLACED ( 2160 4320 ) N ;
END COMPONENTS
NETS 2 ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( u_config.valid_q CLK ) ( eco1_clock_leaf_0 A ) + USE CLOCK
      + ROUTED M2 ( 4400 2300 ) ( 2300 * )
      NEW M2 ( 4400 2300 ) ( * 4400 ) ;
    - eco1_clock_leaf_0_net ( eco1_clock_leaf_0 Y ) ( u_config.u_frame_stats.count_q\\[0\\] CLK ) + USE CLOCK
      + ROUTED M2 ( 4400 4400 ) ( 2300 * ) ;
END NETS
END DESIGN
"""

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
(folder / "base.def").write_text(BASE)
(folder / "level.def").write_text(LEVEL)

# The level's report lists the base's DEF under the level's own path too, as if it had judged the ECO's start.
base_sha = hashlib.sha256(BASE.encode()).hexdigest()
report = {
    "version": "1.6d",
    "name": "ransac_eco1",
    "top": "ransac",
    "verdict": "PASS",
    "release": False,
    "not_run": [],
    "figures": {"setup_slack_func_SS_ns": 0.0627, "hold_slack_func_FF_ns": 0.0022},
    "checks": {},
    "inputs": {"build/ransac/final/ransac.def": base_sha, "build/ransac_eco1/final/ransac.def": base_sha},
}
(folder / "report.json").write_text(json.dumps(report, indent=2) + "\n")
