"""The results folder that holds a level's layout of record.

The layout of record is the revision's own final layout (make top-final, and
make slice-final), as the sign-off configurations read it. The ECO stage on
the routed top (make top-eco) writes its layout to the flow variant
REVISION_eco beside it; with LAYOUT_ECO=1 in the environment the checks read
that one, as the sign-off run does with -D eco=_eco, and fail where it is
missing.
"""
import os
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def results_folder(module, revision):
    base = ROOT / "build" / module / revision / "results" / "asap7" / module
    if module == "sdg_top" and os.environ.get("LAYOUT_ECO", "0") == "1":
        eco = base / f"{revision}_eco"
        if not (eco / "6_final.odb").exists():
            raise SystemExit(f"FAIL  layout: LAYOUT_ECO=1 and {eco}/6_final.odb does not exist")
        return eco
    return base / revision
