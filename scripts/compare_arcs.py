#!/usr/bin/env python3
"""Arcs of the Liberty views against flat timing of the same database, corner by corner, and the row's closure."""

import argparse
import sys

ARC_KINDS = ("setup", "hold", "clock_to_output")
ROW_CLOSURE = (("ss", "setup"), ("ff", "hold"))
ROW_FIGURES = ("between engines, views", "between engines, flat", "at the row's ports, views",
               "at the row's ports, flat", "over all paths, flat")


def read_report(path):
    figures = {"arc": {}, "connection": {}, "slack": {}}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "arc" and len(fields) == 6:
                _, corner, port, check, edge, value = fields
                figures["arc"][(corner, port, check, edge)] = value
            elif kind == "connection" and len(fields) == 6:
                _, corner, pin, check, edge, value = fields
                figures[kind][(corner, pin, check, edge)] = value
            elif kind == "slack" and len(fields) == 4:
                _, corner, check, value = fields
                figures["slack"][(corner, check)] = value
            else:
                sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
    if not figures["arc"] or not figures["slack"]:
        sys.exit(f"{path}: no arcs or no slacks")
    return figures


def number(value):
    return None if value == "none" else float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=5.0, help="ps")
    parser.add_argument("--table", required=True, help="full comparison, tab-separated")
    parser.add_argument("--hold-view", action="append", default=[],
                        help="a corner whose view holds the earliest clock-to-output delays")
    parser.add_argument("pairs", nargs="+", help="views report, flat report, for each corner")
    options = parser.parse_args()
    if len(options.pairs) % 2:
        sys.exit("reports come in pairs: views, flat")

    misses = []
    rows = []
    summary = []
    slacks = []
    for views_path, flat_path in zip(options.pairs[0::2], options.pairs[1::2]):
        views = read_report(views_path)
        flat = read_report(flat_path)
        corners = {key[0] for key in views["arc"]}
        if len(corners) != 1 or corners != {key[0] for key in flat["arc"]}:
            sys.exit(f"{views_path} and {flat_path} are not one and the same corner")
        corner = corners.pop()

        # arcs of the views
        kinds = ("setup", "hold", "clock_to_output_min" if corner in options.hold_view else "clock_to_output")
        keys = sorted(set(views["arc"]) | set(flat["arc"]))
        worst = {}
        for key in keys:
            _, port, check, edge = key
            view_value = views["arc"].get(key)
            flat_value = flat["arc"].get(key)
            if view_value is None or flat_value is None:
                misses.append(f"{corner} {port} {check} {edge}: only in the "
                              f"{'flat' if view_value is None else 'views'} report")
                continue
            if check not in kinds:
                continue
            view_number = number(view_value)
            flat_number = number(flat_value)
            if view_number is None and flat_number is None:
                continue
            if view_number is None or flat_number is None:
                misses.append(f"{corner} {port} {check} {edge}: views {view_value}, flat {flat_value}")
                rows.append((corner, port, check, edge, view_value, flat_value, "", "MISS"))
                continue
            difference = view_number - flat_number
            status = "ok" if abs(difference) <= options.limit else "MISS"
            if status == "MISS":
                misses.append(f"{corner} {port} {check} {edge}: views {view_number:.2f} ps, "
                              f"flat {flat_number:.2f} ps, off by {difference:+.2f} ps")
            rows.append((corner, port, check, edge, f"{view_number:.2f}", f"{flat_number:.2f}",
                         f"{difference:+.2f}", status))
            count, largest, where = worst.get(check, (0, 0.0, ""))
            if abs(difference) >= abs(largest):
                largest, where = difference, f"{port} {edge}"
            worst[check] = (count + 1, largest, where)

        # The views hold the latest clock-to-output only, so hold at a neighbour sees
        # the late arrival where flat timing sees the early one.
        spread = max((number(flat["arc"][(corner, port, "clock_to_output", edge)])
                      - number(flat["arc"][(corner, port, "clock_to_output_min", edge)]), port, edge)
                     for (_, port, check, edge), value in flat["arc"].items()
                     if check == "clock_to_output_min" and value != "none")

        # Connections between instances, views against flat. The scan chains between engines
        # are routed at the row level, a wire that neither the views nor this flat row has, so
        # their connections are shown but not judged.
        judged = []
        others = []
        scan = []
        for key, flat_value in flat["connection"].items():
            view_value = views["connection"].get(key)
            if view_value is None:
                misses.append(f"{corner} connection {' '.join(key[1:])}: only in the flat report")
                continue
            if view_value == "none" and flat_value == "none":
                continue
            _, pin, check, edge = key
            if view_value == "none" or flat_value == "none":
                misses.append(f"{corner} connection {pin} {check} {edge}: views {view_value}, flat {flat_value}")
                continue
            difference = number(view_value) - number(flat_value)
            status = "ok"
            if "/scan_in[" in pin:
                scan.append((abs(difference), difference, pin, check, edge))
                status = "shown"
            elif (check == "hold") != (corner in options.hold_view):
                # setup is judged with the late views, hold with the early one
                others.append((abs(difference), difference, pin, check, edge))
                status = "shown"
            else:
                judged.append((abs(difference), difference, pin, check, edge))
                if abs(difference) > options.limit:
                    status = "MISS"
                    misses.append(f"{corner} connection {pin} {check} {edge}: slack views {number(view_value):.2f} ps, "
                                  f"flat {number(flat_value):.2f} ps, off by {difference:+.2f} ps")
            rows.append((corner, pin, f"connection_{check}", edge, view_value, flat_value, f"{difference:+.2f}", status))

        for check in kinds:
            count, largest, where = worst.get(check, (0, 0.0, "-"))
            summary.append((corner, check, count, largest, where))
        summary.append((corner, "late-early", 1, spread[0], f"{spread[1]} {spread[2]}"))
        for name, found in (("connection", judged), ("other connection", others), ("scan connection", scan)):
            if found:
                _, difference, pin, check, edge = max(found)
                summary.append((corner, name, len(found), difference, f"{pin} {check} {edge}"))
        for check in ("setup", "hold"):
            slacks.append((corner, check,
                           views["slack"][(corner, f"{check}_between")], flat["slack"][(corner, f"{check}_between")],
                           views["slack"][(corner, f"{check}_ends")], flat["slack"][(corner, f"{check}_ends")],
                           flat["slack"][(corner, check)]))

    with open(options.table, "w") as table:
        table.write("corner\tport\tarc\tedge\tviews_ps\tflat_ps\tdifference_ps\tstatus\n")
        for row in rows:
            table.write("\t".join(row) + "\n")

    print(f"{'corner':6} {'arc':19} {'count':>6} {'worst views - flat (ps)':>24}  where")
    for corner, check, count, largest, where in summary:
        print(f"{corner:6} {check:19} {count:6d} {largest:+24.2f}  {where}")
    print()
    print(f"{'':15} {'between engines':>19} {'at the row ports':>19} {'all paths':>10}")
    print(f"{'corner':6} {'row WNS':8} {'views':>9} {'flat':>9} {'views':>9} {'flat':>9} {'flat':>10}")
    for corner, check, *values in slacks:
        print(f"{corner:6} {check:8} " + " ".join(f"{value:>9}" for value in values[:4]) + f" {values[4]:>10}")
    print()
    print("late-early: the latest minus the earliest flat clock-to-output; a view carries one of them")
    print("connection: slack on a ring or result-chain pin between engines, views against flat")
    print("other connection: hold with a late view or setup with the early view, shown only")
    print("scan connection: the same on a scan pin, shown only: the row-level scan wire is in neither timing")
    print("row WNS in ps: between engines on the ring and result chain, at the row ports with the engine's budgets,")
    print("and over all paths, which only flat timing sees")
    print(f"full table: {options.table}")

    # row closure, every figure of the table at its corner
    row_misses = []
    row_figures = 0
    found = {(corner, check): values for corner, check, *values in slacks}
    for corner, check in ROW_CLOSURE:
        values = found.get((corner, check))
        for index, figure in enumerate(ROW_FIGURES):
            row_figures += 1
            if values is None:
                row_misses.append(f"{corner} {check} WNS {figure}: no {corner} reports")
                continue
            slack = number(values[index])
            if slack is None:
                row_misses.append(f"{corner} {check} WNS {figure}: no path")
            elif slack < 0:
                row_misses.append(f"{corner} {check} WNS {figure}: {slack:.2f} ps, short by {-slack:.2f} ps")

    for miss in misses:
        print(f"MISS {miss}")
    for miss in row_misses:
        print(f"ROW MISS {miss}")
    arcs = sum(count for _, check, count, _, _ in summary if check in ARC_KINDS + ("clock_to_output_min", "connection"))
    if misses:
        print(f"ARCS FAIL: {len(misses)} of {arcs} arcs and connections differ from flat timing "
              f"by more than {options.limit:g} ps")
    else:
        print(f"ARCS PASS: {arcs} arcs and connections within {options.limit:g} ps of flat timing")
    if row_misses:
        print(f"ROW FAIL: {len(row_misses)} of {row_figures} row WNS figures of setup at SS and hold at FF "
              f"are negative or missing")
    else:
        print(f"ROW PASS: all {row_figures} row WNS figures of setup at SS and hold at FF are at least 0 ps")
    if misses or row_misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
