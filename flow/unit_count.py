"""Cell count of each top-level unit, from Yosys's 'stat -json' taken before flattening."""
import collections
import json
import re
import sys

stat_path, report_path, top, liberty_path = sys.argv[1:5]
areas = {name: float(area) for name, area in re.findall(
    r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([\d.]+)', open(liberty_path).read())}
modules = json.load(open(stat_path))["modules"]
modules = {name.lstrip("\\"): facts for name, facts in modules.items()}


def is_buffer(cell):
    return cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate")


def is_macro(cell):
    return cell.startswith("RM_IHPSG13_")


def count(by_type):
    totals = collections.Counter()
    for cell, number in by_type.items():
        if cell in modules:
            continue
        if is_macro(cell):
            totals["macros"] += number
            continue
        totals["cells"] += number
        totals["area"] += number * areas[cell]
        if is_buffer(cell):
            totals["buffers"] += number
        if "df" in cell:
            totals["flops"] += number
    return totals


units = collections.defaultdict(lambda: collections.Counter())
instances = collections.Counter()
for name, facts in modules.items():
    if name == top:
        unit = "(top level)"
    else:
        unit = name.split("$")[0]
    instances[unit] += 1
    units[unit] += count(facts["num_cells_by_type"])

header = f"{'unit':<24}{'instances':>10}{'cells':>9}{'buffers':>9}{'without':>9}{'flops':>8}{'area um2':>11}{'per inst.':>11}"
lines = [f"cells by top-level unit of {top}, after mapping (buffers from ABC counted apart)", "", header]
total = collections.Counter()
for unit in sorted(units, key=lambda u: -units[u]["cells"]):
    row = units[unit]
    total += row
    without = row["cells"] - row["buffers"]
    lines.append(f"{unit:<24}{instances[unit]:>10}{row['cells']:>9}{row['buffers']:>9}{without:>9}{row['flops']:>8}"
                 f"{row['area']:>11.0f}{without / instances[unit]:>11.0f}")
lines.append(f"{'total':<24}{sum(instances.values()):>10}{total['cells']:>9}{total['buffers']:>9}"
             f"{total['cells'] - total['buffers']:>9}{total['flops']:>8}{total['area']:>11.0f}")
lines.append(f"macros: {total['macros']}")
open(report_path, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
