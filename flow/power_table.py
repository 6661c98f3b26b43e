#!/usr/bin/env python3
import sys

CELL_GROUPS = ("Sequential", "Combinational", "Clock")
GROUPS = CELL_GROUPS + ("Macro", "Pad", "Total")
LOADS = (
    ("workload", "8K 120 Hz, update frame", None),
    ("rate60", "8K 60 Hz, updates", 0.58),
    ("idle", "Idle, clock running, no pixels", 0.15),
)


def read_groups(path):
    rows = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0] in GROUPS:
                if fields[0] in rows or len(fields) < 5:
                    raise ValueError(f"{path}: unexpected row: {line.strip()}")
                rows[fields[0]] = [float(value) * 1e3 for value in fields[1:5]]
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} row")
    return rows


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: power_table.py WORKLOAD_REPORT RATE60_REPORT IDLE_REPORT OUTPUT")
    try:
        reports = [read_groups(path) for path in sys.argv[1:4]]
    except (OSError, ValueError) as error:
        sys.exit(f"error: {error}")

    # Internal, switching, leakage and total columns, in mW
    cells = []
    for rows in reports:
        columns = [sum(rows[group][column] for group in CELL_GROUPS) for column in range(4)]
        cells.append(columns + [rows["Clock"][3], rows["Macro"][3]])
    full_load = cells[0][3]
    if full_load <= 0.0:
        sys.exit("error: no standard-cell power at full load")

    lines = [
        "Standard-cell power of spittal_osc at TT (0.7 V, 25 C), in mW, from the",
        "routed netlist with its extracted parasitics and the activity of the",
        "eight-line testbench runs at each load.",
        "",
        f"{'Load':<32}{'Total':>9}{'Internal':>10}{'Switching':>11}{'Leakage':>9}{'Clock tree':>12}"
        f"{'Share':>8}{'Limit':>8}",
    ]
    for (run, label, limit), (internal, switching, leakage, total, clock, _) in zip(LOADS, cells):
        share = total / full_load
        bound = f"{limit:.0%}" if limit is not None else "-"
        lines.append(f"{label:<32}{total:9.3f}{internal:10.3f}{switching:11.3f}{leakage:9.3f}{clock:12.3f}"
                     f"{share:8.1%}{bound:>8}")

    lines += [
        "",
        "The clock tree column is the part of the total drawn by the clock buffers",
        "and clock gates. The macros are left out of the totals and the shares.",
        "Their power below rests on the typical-only SRAM views and is an estimate.",
        "",
    ]
    for (run, label, _), row in zip(LOADS, cells):
        lines.append(f"{label:<32}{row[5]:9.3f} mW macros (estimate)")

    with open(sys.argv[4], "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
