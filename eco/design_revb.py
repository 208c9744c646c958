#!/usr/bin/env python3
# ======================================================================
#  design_revb.py            rev B design file from the rev A one
# ======================================================================

import json
import sys
from pathlib import Path

# ACK_RULE resets to 1, so most runs keep it set. One run of each test
# that decides references under stress also runs with it cleared.
RUNS = [
    "+test=workload +seed=1",
    "+test=collisions +seed=1",
    "+test=collisions +seed=2 +ack_rule=0",
    "+test=stalls +seed=1",
    "+test=wrap +seed=1",
    "+test=resets +seed=1",
    "+test=resets +seed=2 +ack_rule=0",
    "+test=link +seed=1",
    "+test=crcerror +seed=1",
    "+test=crcerror +seed=2 +ack_rule=0",
    "+test=apb +seed=1",
    "+test=ackrule +seed=1",
]

source, copy, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
design = json.loads(Path(source).read_text())


def moved(name):
    return str(copy / name) if name.startswith(("rtl/", "tb/")) else name


design["files"] = [moved(name) for name in design["files"]]
bench = design["bench"]
files = [moved(name) for name in bench["files"]]
files.insert(files.index(moved("tb/dwm_tb.sv")), moved("tb/dwm_ack_rule.sv"))
bench["files"] = files
bench["inc"] = [str(copy / "tb")]
bench["plusargs"] = RUNS
design["model"] = moved(design["model"])

target.write_text(json.dumps(design, indent=2) + "\n")
