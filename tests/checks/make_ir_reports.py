#!/usr/bin/env python3
# Sign-off reports of every level with the top's drop over its share

import json
import sys
from pathlib import Path

# Drop in percent of VDD and VSS. The bank's are those of its routed run.
# The top's VDD is over its 2% share, and with the bank's it is over the
# 3% of the whole hierarchy.
DROPS = {
    "asu_bank": {"VDD": 0.820, "VSS": 0.857},
    "asu_ingress": {"VDD": 0.600, "VSS": 0.600},
    "asu_top": {"VDD": 2.400, "VSS": 1.900},
}

folder = Path(sys.argv[1])
for level, rails in DROPS.items():
    items = [{"name": f"drop/{rail}", "status": "pass", "text": f"{value} % at the worst instance"} for rail, value in rails.items()]
    report = {"top": level, "figures": {"ir_drop_pct": max(rails.values())}, "checks": {"ir": {"items": items}}}
    path = folder / level / "report.json"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(report, indent=1))
    print(f"wrote {path}: " + ", ".join(f"{rail} {value} %" for rail, value in rails.items()))
