#!/usr/bin/env python3
# ============================================================================
# signoff_table.py           Tables of a sign-off run for the run records
# ============================================================================
#
# Reads the report.json that 'signoff run' wrote for one level and prints
# reStructuredText tables: the verdict, each check's status, and the main
# figures (slack by mode and corner, power, drop, utilization, DRC). A
# missing report or a missing figure stops the script, so a table is never
# printed with a gap.
#
# Usage: scripts/signoff_table.py build/signoff/LEVEL/report.json

import json
import sys


def figure(figures, key, scale=1.0, digits=1):
    if key not in figures:
        sys.exit(f"signoff_table: figure {key} is not in the report")
    return f"{figures[key] * scale:,.{digits}f}"


def table(rows, heads):
    widths = [max(len(str(r[i])) for r in rows + [heads]) for i in range(len(heads))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(heads, widths)), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_table.py REPORT.json")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    figures = report["figures"]
    print(f"Verdict of {report['name']}: {report['verdict']}")
    print()

    rows = []
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        rows.append([name, check["status"].upper(), f"{passed} of {len(items)}"])
    print(table(rows, ["Check", "Status", "Items passed"]))
    print()

    rows = []
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            rows.append([mode, corner,
                         figure(figures, f"setup_slack_{mode}_{corner}_ns", 1000.0),
                         figure(figures, f"hold_slack_{mode}_{corner}_ns", 1000.0)])
    print(table(rows, ["Mode", "Corner", "Setup slack (ps)", "Hold slack (ps)"]))
    print()

    rows = [
        ["Cells at synthesis", figure(figures, "synth_cells", digits=0)],
        ["Logic cells (buffers and ties aside)", figure(figures, "logic_cells", digits=0)],
        ["Placed cells", figure(figures, "placed_cells", digits=0)],
        ["Utilization (%)", figure(figures, "utilisation_pct")],
        ["Die (um)", f"{figure(figures, 'die_width_um', digits=2)} x {figure(figures, 'die_height_um', digits=2)}"],
        ["Wire length (mm)", figure(figures, "wire_length_um", 0.001)],
        ["Router violations", figure(figures, "router_violations", digits=0)],
        ["DRC markers judged", figure(figures, "drc_violations", digits=0)],
        ["Power (mW)", figure(figures, "power_mw")],
        ["Static drop (%)", figure(figures, "ir_drop_pct", digits=2)],
        ["Clock latency (ps)", figure(figures, "clock_latency_ns", 1000.0)],
        ["Clock skew (ps)", figure(figures, "clock_skew_ns", 1000.0)],
        ["Tile cycles (bench)", figure(figures, "bench_tile_cycles", digits=0)],
    ]
    print(table(rows, ["Figure", "Value"]))


if __name__ == "__main__":
    main()
