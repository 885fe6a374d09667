#!/usr/bin/env python3
"""Writes a stand-in build folder whose lane lacks two views and whose inbound sign-off run belongs to another database."""

import hashlib
import json
import shutil
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

root = Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks/cases/handoff")
if root.exists():
    shutil.rmtree(root)


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return hashlib.sha256(text.encode()).hexdigest()


def level(module, signed_odb=None, skip=()):
    build = root / module
    signoff = root / "signoff" / module
    odb = write(build / "6_final.odb", f"{module} database\n")
    gds = write(build / "6_final.gds", f"{module} layout\n")
    write(build / "6_final.def", f"DESIGN {module} ;\n")
    write(build / "6_final.v", f"module {module}; endmodule\n")
    write(build / "6_final.rpt", "worst slack max 0.002\n")

    views = {
        f"{module}.gds": f"{module} layout\n",
        f"{module}.v": f"module {module}; endmodule\n",
        f"{module}.lef": f"MACRO {module}\nEND {module}\n",
    }
    views.update({f"{module}_{corner}.lib": f"library ({module}_{corner}) {{ }}\n" for corner in CORNERS})
    for name, text in views.items():
        if name not in skip:
            write(build / "views" / name, text)

    for corner in CORNERS:
        if f"{corner}.spef" not in skip:
            write(signoff / "parasitics" / f"{corner}.spef", f"*SPEF \"IEEE 1481-1998\"\n*DESIGN \"{module}\"\n")
        for mode in MODES:
            timing = signoff / "timing" / mode / corner
            write(timing / "effective.sdc", "create_clock -name core_clk -period 0.943 [get_ports core_clk]\n")
            write(timing / "setup.rpt", "Startpoint: a\n")
            write(timing / "hold.rpt", "Startpoint: b\n")

    inputs = {
        f"build/{module}/6_final.odb": signed_odb or odb,
        f"build/{module}/6_final.gds": gds,
    }
    report = {"name": module, "verdict": "PASS", "checks": {"timing": {"status": "pass"}}, "inputs": inputs}
    write(signoff / "report.json", json.dumps(report, indent=1) + "\n")


# The lane misses its typical Liberty view and its fast-corner parasitics.
level("lmu_out_lane", skip=("lmu_out_lane_TT.lib", "FF.spef"))

# The inbound sign-off run names a database other than the one handed off.
level("lmu_inbound", signed_odb=hashlib.sha256(b"an earlier database\n").hexdigest())

print(f"stand-in levels written to {root}")
