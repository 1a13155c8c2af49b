#!/usr/bin/env python3
"""Late and early timing models of one corner, from write_timing_model's model and the flat arcs"""

import argparse
import re
import sys

CHECK_TYPES = {
    "setup_rising": ("rise", "setup"),
    "setup_falling": ("fall", "setup"),
    "hold_rising": ("rise", "hold"),
    "hold_falling": ("fall", "hold"),
}
OUTPUT_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
KEPT_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
CHECK_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
OUTPUT_TABLES = {
    "cell_rise": ("rise", "delay"),
    "cell_fall": ("fall", "delay"),
    "rise_transition": ("rise", "slew"),
    "fall_transition": ("fall", "slew"),
}
CHECK_TEMPLATE = "input_slew_template"


class ModelError(Exception):
    pass


def read_arcs(paths):
    """Check margins by slew and output times by load, each arc a dict from its index to its values"""
    checks = {}
    outputs = {}
    for path in paths:
        with open(path) as arcs:
            for number, line in enumerate(arcs, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                try:
                    if words[0] == "check" and len(words) == 8:
                        pin, clock_pin, clock_edge, check, edge, slew, margin = words[1:]
                        table = checks.setdefault((pin, clock_pin, clock_edge, check, edge), {})
                        point = float(slew)
                        value = float(margin)
                    elif words[0] == "output" and len(words) == 10:
                        pin, clock_pin, clock_edge, edge, load = words[1:6]
                        table = outputs.setdefault((pin, clock_pin, clock_edge, edge), {})
                        point = float(load)
                        value = tuple(float(word) for word in words[6:])
                    else:
                        raise ValueError
                except ValueError:
                    raise ModelError(f"{path} line {number} does not parse: {line.strip()}")
                if point in table:
                    raise ModelError(f"{path} line {number} repeats a point of its arc")
                table[point] = value
    if not checks or not outputs:
        raise ModelError(f"{len(checks)} check and {len(outputs)} output arcs in {' '.join(paths)}")
    for kind, arcs in (("check", checks), ("output", outputs)):
        indexes = {tuple(sorted(table)) for table in arcs.values()}
        if len(indexes) != 1:
            raise ModelError(f"the {kind} arcs are timed at different points")
        if len(indexes.pop()) < 2:
            raise ModelError(f"the {kind} arcs are timed at one point, too few for a table")
    return checks, outputs


def index_text(points):
    return ", ".join(f"{point:.5f}" for point in points)


def values_line(line, values):
    text = ", ".join(f"{value:.5f}" for value in values)
    return re.sub(r'values\("[^"]*"\)', f'values("{text}")', line)


def timed_group(lines, pin, checks, outputs, used):
    """The timing group for the late model and for the early one"""
    body = "".join(lines)
    related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
    kind = re.search(r"timing_type\s*:\s*(\w+)", body)
    if not kind:
        raise ModelError(f"pin {pin} has a timing group without timing_type")
    kind = kind.group(1)
    if kind in KEPT_TYPES:
        return lines, lines
    if kind not in CHECK_TYPES and kind not in OUTPUT_TYPES:
        raise ModelError(f"pin {pin} has a {kind} arc, which the flat arcs do not cover")
    if not related:
        raise ModelError(f"pin {pin} has a {kind} arc without related_pin")
    clock_pin = related.group(1)

    late = []
    early = []
    table = None
    for line in lines:
        opened = re.match(r"(\s*)(\w+)\s*\(\s*\w*\s*\)\s*\{", line)
        if opened and opened.group(2) in CHECK_TABLES:
            if kind not in CHECK_TYPES:
                raise ModelError(f"pin {pin} has a {opened.group(2)} table in a {kind} arc")
            clock_edge, check = CHECK_TYPES[kind]
            key = (pin, clock_pin, clock_edge, check, CHECK_TABLES[opened.group(2)])
            if key not in checks:
                raise ModelError(f"no flat margin for the {' '.join(key[2:])} arc of {pin} from {clock_pin}")
            table = (checks, key, None)
            points = sorted(checks[key])
            opening = f"{opened.group(1)}{opened.group(2)}({CHECK_TEMPLATE}) {{\n"
            index_line = f'{opened.group(1)}  index_1("{index_text(points)}");\n'
            late.extend([opening, index_line])
            early.extend([opening, index_line])
            continue
        if opened and opened.group(2) in OUTPUT_TABLES:
            if kind not in OUTPUT_TYPES:
                raise ModelError(f"pin {pin} has a {opened.group(2)} table in a {kind} arc")
            edge, quantity = OUTPUT_TABLES[opened.group(2)]
            key = (pin, clock_pin, OUTPUT_TYPES[kind], edge)
            if key not in outputs:
                raise ModelError(f"no flat arrival for the {key[2]} {key[3]} arc of {pin} from {clock_pin}")
            table = (outputs, key, quantity)
        elif table is None:
            late.append(line)
            early.append(line)
            continue
        arcs, key, quantity = table
        points = sorted(arcs[key])
        if "index_1(" in line:
            line = re.sub(r'index_1\("[^"]*"\)', f'index_1("{index_text(points)}")', line)
        if "values(" not in line:
            late.append(line)
            early.append(line)
            continue
        if arcs is checks:
            late.append(values_line(line, [checks[key][point] for point in points]))
            early.append(values_line(line, [checks[key][point] for point in points]))
        else:
            late_index, early_index = (0, 1) if quantity == "delay" else (2, 3)
            late.append(values_line(line, [outputs[key][point][late_index] for point in points]))
            early.append(values_line(line, [outputs[key][point][early_index] for point in points]))
        if (quantity, key) in used:
            raise ModelError(f"the flat arc {' '.join(key)} fits two tables of the model")
        used.add((quantity, key))
        table = None
    return late, early


def split_model(raw_path, checks, outputs, late_name, early_name, comment):
    late = []
    early = []
    used = set()
    pin = None
    direction = None
    group = None
    depth = 0
    units = set()
    slews = sorted(next(iter(checks.values())))
    template = [
        f"  lu_table_template({CHECK_TEMPLATE}) {{\n",
        "    variable_1 : constrained_pin_transition;\n",
        f'    index_1("{index_text(slews)}");\n',
        "  }\n",
    ]
    with open(raw_path) as raw:
        for line in raw:
            if group is not None:
                group.append(line)
                depth += line.count("{") - line.count("}")
                if depth == 0:
                    late_group, early_group = timed_group(group, pin, checks, outputs, used)
                    late.extend(late_group)
                    early.extend(early_group)
                    group = None
                continue
            library = re.match(r"(\s*library\s*\()\s*\w+\s*(\).*)", line, re.S)
            if library:
                late.append(f"{library.group(1)}{late_name}{library.group(2)}")
                early.append(f"{library.group(1)}{early_name}{library.group(2)}")
                continue
            if re.match(r"\s*comment\s*:", line):
                late.append(f'  comment : "{comment}, late arcs";\n')
                early.append(f'  comment : "{comment}, early arcs";\n')
                continue
            if re.match(r"\s*lu_table_template\s*\(", line) and template:
                late.extend(template)
                early.extend(template)
                template = None
            if re.match(r'\s*time_unit\s*:\s*"1ps"\s*;', line):
                units.add("time")
            if re.match(r"\s*capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)\s*;", line):
                units.add("capacitance")
            named = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            if named:
                pin = named.group(1)
                direction = None
            found = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
            if found:
                direction = found.group(1)
            # The output tables are timed with the whole load on the port and
            # the block's wire inside the arrival, so the pin adds no load.
            if re.match(r"\s*capacitance\s*:", line) and direction == "output":
                line = re.sub(r":\s*[-+0-9.eE]+\s*;", ": 0.0000;", line)
            if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                group = [line]
                depth = line.count("{") - line.count("}")
                continue
            late.append(line)
            early.append(line)
    if group is not None:
        raise ModelError(f"{raw_path} ends inside a timing group of pin {pin}")
    if template:
        raise ModelError(f"{raw_path} has no lu_table_template to place the check template beside")
    if units != {"time", "capacitance"}:
        raise ModelError(f"{raw_path} is not in ps and fF, which the flat arcs are written in")
    unused = [key for key in checks if (None, key) not in used]
    unused += [key for key in outputs for quantity in ("delay", "slew") if (quantity, key) not in used]
    if unused:
        listed = "; ".join(" ".join(key) for key in sorted(unused)[:5])
        raise ModelError(f"{len(unused)} flat arcs have no table in {raw_path}, such as {listed}")
    return late, early, len(used)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="write_timing_model's library")
    parser.add_argument("arcs", nargs="+", help="flat arcs written by flow/views.tcl and scripts/output_arcs.tcl")
    parser.add_argument("--late", required=True, help="late library to write")
    parser.add_argument("--early", required=True, help="early library to write")
    args = parser.parse_args()

    names = []
    for path in (args.late, args.early):
        found = re.search(r"(\w+)\.lib$", path)
        if not found:
            parser.error(f"{path} is not a .lib file")
        names.append(found.group(1))
    comment = "Generated by scripts/timing_models.py from write_timing_model and the flat arcs of the netlist and SPEF"
    try:
        checks, outputs = read_arcs(args.arcs)
        late, early, count = split_model(args.raw, checks, outputs, names[0], names[1], comment)
    except (ModelError, OSError) as error:
        print(f"timing_models: {error}", file=sys.stderr)
        return 1
    for path, lines in ((args.late, late), (args.early, early)):
        with open(path, "w") as out:
            out.writelines(lines)
    print(f"timing_models: {count} tables written to {args.late} and {args.early}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
