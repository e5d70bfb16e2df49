# ==========================================================================
# pin_tables.py : pin-order tables of the integration notes
# ==========================================================================

import csv
import re
import sys
from collections import OrderedDict

pin_dir, out_path = sys.argv[1], sys.argv[2]


def rows_of(owner):
    with open("%s/%s.csv" % (pin_dir, owner)) as file:
        lines = [line for line in file if not line.startswith("#")]
    return list(csv.DictReader(lines))


def table(header, rows):
    widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(text + [rule, ""])


def span(values):
    return "%.3f to %.3f" % (min(values), max(values))


# Lanes: one row a lane
lanes = OrderedDict()
for row in rows_of("lanes"):
    lanes.setdefault(int(row["lane"]), []).append(row)
lane_rows = []
for lane, pins in sorted(lanes.items()):
    orders = [int(pin["order"]) for pin in pins]
    lane_rows.append((lane, pins[0]["edge"], len(pins), span([float(pin["x_um"]) for pin in pins]),
                      "%d to %d" % (min(orders), max(orders)),
                      "/".join(sorted({pin["layer"] for pin in pins})),
                      "/".join(sorted({pin["width_um"] for pin in pins}))))


# Buses: one row a bus and edge
def bus_rows(owner):
    buses = OrderedDict()
    for row in rows_of(owner):
        buses.setdefault((row["bus"], row["edge"]), []).append(row)
    result = []
    for (bus, edge), pins in buses.items():
        along = "x_um" if edge in ("north", "south") else "y_um"
        orders = [int(pin["order"]) for pin in pins]
        budget = "%s / %s" % (pins[0]["budget_max_ps"] or "-", pins[0]["budget_min_ps"] or "-")
        result.append((bus, edge, len(pins), span([float(pin[along]) for pin in pins]),
                       "%d to %d" % (min(orders), max(orders)),
                       "/".join(sorted({pin["layer"] for pin in pins})),
                       pins[0]["clock"] or "-", budget))
    return sorted(result, key=lambda row: (row[1], row[0]))


with open(out_path, "w") as file:
    file.write(table(("Lane", "Edge", "Pins", "x (um)", "Order", "Layer", "Width (um)"), lane_rows))
    file.write("\n")
    header = ("Bus", "Edge", "Pins", "Position (um)", "Order", "Layer", "Clock", "Budget max / min (ps)")
    file.write(table(header, bus_rows("harq")))
    file.write("\n")
    file.write(table(header, bus_rows("command")))
