"""The results folder that holds a level's layout of record.

The ECO stage on the routed top (make top-eco) writes its layout to the flow
variant REVISION_eco beside the revision's own results. Where that folder
holds a final database, it is the layout that the checks read; otherwise the
revision's folder is.
"""
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def results_folder(module, revision):
    base = ROOT / "build" / module / revision / "results" / "asap7" / module
    eco = base / f"{revision}_eco"
    if (eco / "6_final.odb").exists():
        return eco
    return base / revision
