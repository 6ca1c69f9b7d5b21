#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : hand-off view sources, sha256 and sign-off match
# ============================================================================
"""Usage:
  handoff_manifest.py signed-off REPORT FILE...
      fail unless the sign-off run of REPORT (report.json) read each FILE
      with the content that it has now
  handoff_manifest.py write FOLDER [--signoff REPORT]... --view NAME MADE_BY SOURCE... [--view ...]
      write FOLDER/manifest.tsv: each view, its sha256, how it was made and
      every source with its sha256
  handoff_manifest.py self-test
      the sign-off match must reject a changed, an unlisted and a missing file
"""

import hashlib
import json
import sys
import tempfile
from functools import lru_cache
from pathlib import Path


@lru_cache(maxsize=None)
def sha256(path):
    summary = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            summary.update(block)
    return summary.hexdigest()


def present(path):
    file = Path(path)
    if not file.is_file() or file.stat().st_size == 0:
        raise SystemExit(f"handoff: {path} is missing or empty")
    return sha256(path)


def load_report(report):
    present(report)
    data = json.loads(Path(report).read_text())
    if "inputs" not in data or "name" not in data or "verdict" not in data:
        raise SystemExit(f"handoff: {report} has no name, verdict or inputs")
    return data


# ============================================================================
# Sign-off match
# ============================================================================

def signed_off(report, files):
    data = load_report(report)
    failed = 0
    for file in files:
        digest = present(file)
        recorded = data["inputs"].get(file)
        if recorded is None:
            print(f"handoff: sign-off run {data['name']} ({report}) did not read {file}")
            failed += 1
        elif recorded != digest:
            print(f"handoff: {file} has changed since sign-off run {data['name']} read it ({report}); "
                  f"run the sign-off on it again")
            failed += 1
    if failed:
        return 1
    print(f"handoff: sign-off run {data['name']} ({data['verdict']}) read the same {len(files)} files")
    return 0


# ============================================================================
# Manifest
# ============================================================================

def parse_write(words):
    folder, reports, views = Path(words[0]), [], []
    current = None
    at = 1
    while at < len(words):
        word = words[at]
        if word == "--signoff":
            reports.append(words[at + 1])
            at += 2
        elif word == "--view":
            if len(words) < at + 3:
                raise SystemExit("handoff: --view needs NAME MADE_BY SOURCE...")
            current = {"name": words[at + 1], "made_by": words[at + 2], "sources": []}
            views.append(current)
            at += 3
        elif current is None:
            raise SystemExit(__doc__)
        else:
            current["sources"].append(word)
            at += 1
    for view in views:
        if not view["sources"]:
            raise SystemExit(f"handoff: view {view['name']} has no source")
    return folder, reports, views


def write(words):
    folder, reports, views = parse_write(words)
    rows = [("view", "view_sha256", "source", "source_sha256", "made_by")]
    sources = set()
    for view in views:
        digest = present(folder / view["name"])
        for source in view["sources"]:
            rows.append((view["name"], digest, source, present(source), view["made_by"]))
            sources.add(source)

    lines = [f"# {folder}: hand-off views and their sources (scripts/handoff_manifest.py)"]
    for report in reports:
        data = load_report(report)
        read = sorted(source for source in sources if data["inputs"].get(source) == sha256(source))
        lines.append(f"# sign-off run {data['name']}, verdict {data['verdict']}, {report} "
                     f"sha256 {sha256(report)}, read with the same sha256: {' '.join(read) or 'none'}")
    lines += ["\t".join(row) for row in rows]
    (folder / "manifest.tsv").write_text("\n".join(lines) + "\n")
    print(f"handoff: {folder / 'manifest.tsv'}, {len(views)} views")
    return 0


# ============================================================================
# Self-test
# ============================================================================

def self_test():
    with tempfile.TemporaryDirectory() as scratch:
        root = Path(scratch)
        database = root / "6_final.odb"
        database.write_bytes(b"routed database")
        other = root / "6_final.gds"
        other.write_bytes(b"layout")
        report = root / "report.json"
        report.write_text(json.dumps({"name": "case", "verdict": "PASS",
                                      "inputs": {str(database): hashlib.sha256(b"routed database").hexdigest(),
                                                 str(other): hashlib.sha256(b"other layout").hexdigest()}}))
        cases = [
            ("same database", [str(database)], 0),
            ("changed database", [str(other)], 1),
            ("database not read by sign-off", [str(report)], 1),
        ]
        failed = 0
        for label, files, expected in cases:
            try:
                outcome = signed_off(str(report), files)
            except SystemExit as stop:
                print(stop)
                outcome = 1
            verdict = "PASS" if outcome == expected else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict}  {label}: exit {outcome}, expected {expected}")
        try:
            write([scratch, "--view", "absent.lib", "test", str(database)])
            outcome = 0
        except SystemExit as stop:
            print(stop)
            outcome = 1
        verdict = "PASS" if outcome == 1 else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  missing view: exit {outcome}, expected 1")
    return 1 if failed else 0


def main(argv):
    if not argv:
        raise SystemExit(__doc__)
    command, words = argv[0], argv[1:]
    if command == "signed-off" and len(words) >= 2:
        return signed_off(words[0], words[1:])
    if command == "write" and words:
        return write(words)
    if command == "self-test":
        return self_test()
    raise SystemExit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
