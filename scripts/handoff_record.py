#!/usr/bin/env python3
"""Sign-off results and open items of one configuration, for a hand-off folder."""

import argparse
import hashlib
import json
import pathlib
import re
import shutil
import sys
import time
import tomllib


def matches(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


def applying_rows(pending, name, stem, own):
    """Rows of the pending list that the sign-off command reads for this
    configuration, and the project's own rows (no check named) if asked."""
    rows = []
    for line in pending.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split(None, 1)[0]
        if ":" not in key:
            if own:
                rows.append(line)
            continue
        row_name = key.split(":", 1)[0]
        if matches(row_name, name) or row_name == stem:
            rows.append(line)
    return rows


def summary(report, report_path):
    lines = [
        f"run         {report_path}, signoff {report.get('version', '?')}, "
        f"written {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime(report_path.stat().st_mtime))}",
        f"verdict     {report['verdict']} {report['name']}" + (" (release)" if report.get("release") else ""),
    ]
    if report.get("not_run"):
        lines.append(f"not run     {', '.join(report['not_run'])}")

    # inputs as they stand now against the run's
    inputs = report.get("inputs", {})
    changed = [path for path, sha in inputs.items() if not pathlib.Path(path).is_file() or digest(path) != sha]
    if changed:
        lines.append(f"inputs      {len(changed)} of {len(inputs)} changed since the run: {', '.join(changed)}")
    else:
        lines.append(f"inputs      all {len(inputs)} as the run judged them")

    counts = {}
    for check in report["checks"].values():
        counts[check["status"]] = counts.get(check["status"], 0) + 1
    lines.append("checks      " + ", ".join(f"{count} {status}" for status, count in sorted(counts.items())))
    lines.append("")
    for name, check in report["checks"].items():
        if check["status"] in ("pass", "n/a"):
            continue
        misses = [item for item in check["items"] if item["status"] not in ("pass", "n/a")]
        lines.append(f"{check['status']:<6} {name}: {len(misses)} of {len(check['items'])} items")
        for item in misses:
            text = item["text"] + (f" [pending: {item['pending']}]" if item.get("pending") else "")
            lines.append(f"       {item['name']}: {text}")
    return lines, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--own", action="store_true", help="add the project's own rows")
    args = parser.parse_args()

    config = tomllib.loads(args.config.read_text())
    name = config.get("name", args.config.stem)
    report_path = pathlib.Path("build/signoff") / name / "report.json"
    if not report_path.is_file():
        print(f"FAIL handoff: no sign-off run of {args.config} ({report_path}); run signoff run {args.config} first")
        return 1
    report = json.loads(report_path.read_text())

    args.out.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(report_path, args.out / "signoff.json")
    lines, changed = summary(report, report_path)
    (args.out / "signoff.txt").write_text(f"configuration {args.config}\n" + "\n".join(lines) + "\n")

    rows = applying_rows(args.pending, name, args.config.stem, args.own)
    text = "\n".join(rows) + "\n" if rows else f"# no row of {args.pending} applies to {name}\n"
    (args.out / "pending.txt").write_text(text)

    print(f"handoff {args.out}: sign-off {report['verdict']}, {len(rows)} pending rows")
    if changed:
        print(f"note: {len(changed)} inputs of the sign-off run of {name} have changed since, so its results are not those of these files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
