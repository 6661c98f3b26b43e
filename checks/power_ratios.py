#!/usr/bin/env python3
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
IDLE_LIMIT = 0.15
RATE60_LIMIT = 0.58


def standard_cell_power(path):
    rows = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0] in GROUPS:
                if fields[0] in rows:
                    raise ValueError(f"{path}: more than one {fields[0]} row")
                if len(fields) < 5:
                    raise ValueError(f"{path}: short row: {line.strip()}")
                rows[fields[0]] = [float(value) for value in fields[1:5]]
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} row")

    # Internal, switching, leakage and total columns; the total is the last
    cells = sum(rows[group][3] for group in ("Sequential", "Combinational", "Clock"))
    whole = cells + rows["Macro"][3] + rows["Pad"][3]
    if abs(whole - rows["Total"][3]) > 0.01 * rows["Total"][3]:
        raise ValueError(f"{path}: groups add up to {whole:.4e} W against a total of {rows['Total'][3]:.4e} W")
    if cells <= 0.0:
        raise ValueError(f"{path}: no standard-cell power")
    return cells


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: power_ratios.py WORKLOAD_REPORT RATE60_REPORT IDLE_REPORT")
    limit = f"idle<={IDLE_LIMIT:.0%},rate60<={RATE60_LIMIT:.0%}"
    try:
        workload, rate60, idle = (standard_cell_power(path) for path in sys.argv[1:])
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        print(f"CHECK power_ratios FAIL error {limit}")
        sys.exit(1)

    for name, power in (("workload", workload), ("rate60", rate60), ("idle", idle)):
        print(f"{name:<10} {power * 1e3:9.3f} mW standard cells")
    idle_share = idle / workload
    rate60_share = rate60 / workload
    passed = idle_share <= IDLE_LIMIT and rate60_share <= RATE60_LIMIT
    verdict = "PASS" if passed else "FAIL"
    print(f"CHECK power_ratios {verdict} idle={idle_share:.1%},rate60={rate60_share:.1%} {limit}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
