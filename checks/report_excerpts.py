#!/usr/bin/env python3
"""Short excerpts of the sign-off and own-check reports, for the run records."""

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("hash_tile", "hash_complex")
MODES = ("func", "shift")
SIDES = (("setup", "SS"), ("hold", "FF"))
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


class ExcerptError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise ExcerptError(f"{path} is missing")
    text = path.read_text()
    if not text.strip():
        raise ExcerptError(f"{path} is empty")
    return text.splitlines()


# PATH REPORTS
# The worst path in full, then one line for each further path.
def paths(lines, source):
    blocks = []
    current = []
    for line in lines:
        if line.startswith("Startpoint:") and current:
            blocks.append(current)
            current = []
        current.append(line)
    if current:
        blocks.append(current)
    blocks = [block for block in blocks if block[0].startswith("Startpoint:")]
    if not blocks:
        raise ExcerptError(f"{source} holds no path")

    summary = []
    for block in blocks:
        slack = [SLACK.match(line) for line in block]
        slack = [match for match in slack if match]
        if len(slack) != 1:
            raise ExcerptError(f"{source}: a path without one slack line ({block[0].strip()})")
        ends = [line for line in block if line.startswith("Endpoint:")]
        if len(ends) != 1:
            raise ExcerptError(f"{source}: a path without one endpoint ({block[0].strip()})")
        start = block[0].split(":", 1)[1].strip()
        end = ends[0].split(":", 1)[1].strip()
        summary.append((start, end, slack[0].group(1), slack[0].group(2)))

    first = blocks[0]
    last = max(index for index, line in enumerate(first) if SLACK.match(line))
    out = [line.rstrip() for line in first[: last + 1]]
    if len(blocks) > 1:
        out += ["", f"Next {len(blocks) - 1} paths (startpoint, endpoint, slack):"]
        out += [f"  {start} -> {end}: {slack} ({state})" for start, end, slack, state in summary[1:]]
    return out


# LOG SECTIONS
def section(lines, first, last, source):
    start = next((index for index, line in enumerate(lines) if re.match(first, line)), None)
    if start is None:
        raise ExcerptError(f"{source}: no line matches {first!r}")
    end = next((index for index in range(start, len(lines)) if re.match(last, lines[index])), None)
    if end is None:
        raise ExcerptError(f"{source}: no line matches {last!r} after {first!r}")
    return lines[start : end + 1]


def matching(lines, pattern, source):
    found = [line for line in lines if re.match(pattern, line)]
    if not found:
        raise ExcerptError(f"{source}: no line matches {pattern!r}")
    return found


def signoff_report(build, level):
    path = build / "signoff" / level / "report.json"
    report = json.loads("\n".join(read(path)))
    for key in ("verdict", "figures", "checks", "version"):
        if key not in report:
            raise ExcerptError(f"{path} has no {key}")
    return report


def figures(report, names, source):
    out = []
    for name in names:
        if name not in report["figures"]:
            raise ExcerptError(f"{source} has no figure {name}")
        out.append(f"  {name} = {report['figures'][name]:.4f}")
    return out


def check_items(report, name, source):
    if name not in report["checks"]:
        raise ExcerptError(f"{source} has no check {name}")
    check = report["checks"][name]
    out = [f"  {name}: {check['status']}"]
    out += [f"    {item['status']:5} {item['name']}: {item['text']}" for item in check.get("items", [])]
    out += [f"    note: {note}" for note in check.get("notes", [])]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    options = parser.parse_args()
    build = options.build
    excerpts = {}

    # SIGN-OFF TIMING OF EACH LEVEL
    for level in LEVELS:
        for mode in MODES:
            for side, corner in SIDES:
                source = build / "signoff" / level / "timing" / mode / corner / f"{side}.rpt"
                excerpts[f"{level}_{mode}_{side}_{corner}"] = (source, paths(read(source), source))

    # FLAT TIMING ACROSS THE HIERARCHY
    for mode in MODES:
        for side, corner in SIDES:
            source = build / "checks" / "timing" / f"{side}_{mode}_{corner}.rpt"
            excerpts[f"flat_{mode}_{side}_{corner}"] = (source, paths(read(source), source))
    for side, corner in (("max", "SS"), ("min", "FF")):
        source = build / "checks" / "timing" / f"chain_{side}_{corner}.rpt"
        excerpts[f"flat_shift_chain_{side}_{corner}"] = (source, paths(read(source), source))

    # CLOCK INSERTION AND SKEW
    for corner in ("SS", "FF"):
        source = build / "checks" / "timing" / f"func_{corner}.log"
        lines = read(source)
        table = section(lines, r"^group\s+flops", r"^all\s", source)
        excerpts[f"clock_{corner}"] = (source, table + [""] + matching(lines, r"^flat timing ", source))

    # STATIC DROP
    out = []
    sources = []
    for level in LEVELS:
        source = build / "signoff" / level / "report.json"
        report = signoff_report(build, level)
        out += [f"{level} (signoff {report['version']}, {report['verdict']}):"]
        out += check_items(report, "ir", source)
        out += figures(report, ("ir_drop_pct", "ir_drop_mv", "power_mw", "macro_power_mw"), source)
        out += [""]
        sources.append(source)
    excerpts["ir_signoff"] = (", ".join(str(source) for source in sources), out[:-1])

    source = build / "checks" / "ir" / "ir.rpt"
    excerpts["ir_own"] = (source, read(source))

    # POWER OF THE WORKLOAD
    for corner, folder in (("TT", build / "checks" / "power"), ("SS", build / "checks" / "power" / "SS")):
        source = folder / "power.log"
        lines = read(source)
        excerpts[f"power_{corner}"] = (source, section(lines, r"^group\s+cells", r"^SRAMs at ", source)
                                       + matching(lines, r"^PASS power ", source))

    options.out.mkdir(parents=True, exist_ok=True)
    for name, (source, lines) in excerpts.items():
        header = [f"Excerpt of {source}, run {options.run} at commit {options.commit}.",
                  "Generated by checks/report_excerpts.py; do not edit.", ""]
        (options.out / f"{name}.txt").write_text("\n".join(header + lines) + "\n")
    print(f"PASS report excerpts: {len(excerpts)} files in {options.out}")


if __name__ == "__main__":
    try:
        main()
    except ExcerptError as error:
        print(f"FAIL report excerpts: {error}")
        sys.exit(1)
