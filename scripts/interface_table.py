# ------------------------------------------------------------------
# interface_table.py   Top abstract and mode constraints as one table
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation
from pathlib import Path


class Unreadable(Exception):
    pass


# A command read word for word rather than field by field
class NotStructured(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def is_number(text):
    try:
        Decimal(text)
    except InvalidOperation:
        return False
    return True


# Numbers are compared by value, so 8.6950 and 8.695 read alike
def number(text):
    if not is_number(text):
        raise Unreadable(f"{text!r} is not a number")
    value = Decimal(text)
    return "0" if value == 0 else format(value.normalize(), "f")


def natural(text):
    return [(0, int(part), "") if part.isdigit() else (1, 0, part) for part in re.split(r"(\d+)", text)]


# LEF abstract
def lef_rows(path):
    rows = []
    macro = pin = layer = None
    in_port = in_obstruction = False
    attributes = {}
    macro_statements = {"origin": ["0", "0"]}

    text = read(path)
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, one wanted")

    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]

        if macro is None:
            if keyword == "MACRO" and len(words) == 2:
                macro = words[1]
            elif words[:2] == ["DATABASE", "MICRONS"]:
                rows.append(["lef", "units", "database_microns", number(words[2])])
            continue

        if in_obstruction:
            in_obstruction = keyword != "END"
        elif in_port:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                mask = words[1:3] if words[1] == "MASK" else []
                x0, y0, x1, y1 = (Decimal(number(value)) for value in words[1 + len(mask):5 + len(mask)])
                corners = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
                rows.append(["lef", "rect", pin, layer or "-"] + [number(str(value)) for value in corners] + mask)
            elif keyword == "POLYGON":
                rows.append(["lef", "polygon", pin, layer or "-"] + [number(value) for value in words[1:]])
            elif keyword == "END":
                in_port = False
            else:
                rows.append(["lef", "pin_statement", pin, keyword.lower()] + words[1:])
        elif pin:
            if keyword == "PORT":
                in_port, layer = True, None
            elif words == ["END", pin]:
                rows.append(["lef", "pin", pin] + [attributes.get(name, "-") for name in ("DIRECTION", "USE")]
                            + ([attributes["SHAPE"]] if "SHAPE" in attributes else []))
                pin = None
            elif keyword in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
                attributes[keyword] = words[1]
            else:
                rows.append(["lef", "pin_statement", pin, keyword.lower()] + words[1:])
        elif keyword == "PIN" and len(words) == 2:
            pin, attributes = words[1], {}
        elif keyword == "OBS":
            in_obstruction = True
        elif words == ["END", macro]:
            break
        else:
            values = [word for word in words[1:] if word != "BY"]
            macro_statements[keyword.lower()] = [number(word) if is_number(word) else word for word in values]

    if "size" not in macro_statements:
        raise Unreadable(f"{path}: macro {macro} has no SIZE")
    if not any(row[1] == "pin" for row in rows):
        raise Unreadable(f"{path}: macro {macro} has no pins")
    rows.append(["lef", "macro", "name", macro])
    rows += [["lef", "macro", name] + values for name, values in macro_statements.items()]
    return rows


# Words of one command, groups kept whole
def split_words(text):
    words, word, depth = [], "", 0
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise Unreadable(f"unbalanced brackets in: {text}")
    if word:
        words.append(word)
    return words


def unbrace(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


QUERIES = {"get_ports": "port", "get_pins": "pin", "get_clocks": "clock", "get_cells": "cell", "get_nets": "net"}


# Objects named by a word, as (kind, name)
def objects(word):
    if not (word.startswith("[") and word.endswith("]")):
        return [("name", name) for name in unbrace(word).split()]
    command, *arguments = split_words(word[1:-1])
    if command == "list":
        return [item for argument in arguments for item in objects(argument)]
    if command not in QUERIES or any(argument.startswith("-") for argument in arguments):
        raise NotStructured
    return [(QUERIES[command], name) for argument in arguments for name in unbrace(argument).split()]


def label(item, plain):
    kind, name = item
    return name if kind in (plain, "name") else f"{kind}:{name}"


# Flags and valued options by command
EXCEPTION_OPTIONS = {"-from", "-to", "-through", "-comment"}
COMMANDS = {
    "current_design": (set(), set()),
    "create_clock": ({"-add"}, {"-name", "-period", "-waveform", "-comment"}),
    "set_clock_uncertainty": ({"-setup", "-hold"}, set()),
    "set_propagated_clock": (set(), set()),
    "set_input_delay": ({"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall",
                         "-network_latency_included", "-source_latency_included"}, {"-clock", "-reference_pin"}),
    "set_driving_cell": ({"-min", "-max", "-rise", "-fall", "-dont_scale", "-no_design_rule"},
                         {"-lib_cell", "-library", "-pin", "-from_pin", "-input_transition_rise",
                          "-input_transition_fall", "-multiply_by"}),
    "set_load": ({"-min", "-max", "-rise", "-fall", "-pin_load", "-wire_load"}, set()),
    "set_case_analysis": (set(), set()),
    "set_timing_derate": ({"-early", "-late", "-rise", "-fall", "-clock", "-data", "-net_delay",
                           "-cell_delay", "-cell_check"}, set()),
    "set_max_delay": ({"-ignore_clock_latency", "-rise", "-fall", "-reset_path"}, EXCEPTION_OPTIONS),
    "set_min_delay": ({"-ignore_clock_latency", "-rise", "-fall", "-reset_path"}, EXCEPTION_OPTIONS),
    "set_false_path": ({"-setup", "-hold", "-rise", "-fall", "-reset_path"}, EXCEPTION_OPTIONS),
    "set_multicycle_path": ({"-setup", "-hold", "-start", "-end", "-rise", "-fall", "-reset_path"}, EXCEPTION_OPTIONS),
}
COMMANDS["set_output_delay"] = COMMANDS["set_input_delay"]


def options(command, arguments):
    flags, valued = COMMANDS[command]
    found, positional = defaultdict(list), []
    index = 0
    while index < len(arguments):
        argument = arguments[index]
        if argument in flags:
            found[argument].append(True)
        elif argument in valued and index + 1 < len(arguments):
            index += 1
            found[argument].append(arguments[index])
        elif argument.startswith("-") and not is_number(argument):
            raise NotStructured
        else:
            positional.append(argument)
        index += 1
    return found, positional


SIDES = [(side, edge) for side in ("min", "max") for edge in ("rise", "fall")]


def sides(found):
    chosen_sides = [side for side in ("min", "max") if f"-{side}" in found] or ["min", "max"]
    chosen_edges = [edge for edge in ("rise", "fall") if f"-{edge}" in found] or ["rise", "fall"]
    return [(side, edge) for side in chosen_sides for edge in chosen_edges]


# One row per side and edge, joined where the values agree
def collapse(values):
    if all(combination in values for combination in SIDES) and len({values[c] for c in SIDES}) == 1:
        return [("min_max", values[SIDES[0]])]
    found = []
    for side in ("min", "max"):
        rise, fall = values.get((side, "rise")), values.get((side, "fall"))
        if rise is not None and rise == fall:
            found.append((side, rise))
            continue
        found += [(f"{side}_{edge}", value) for edge, value in (("rise", rise), ("fall", fall)) if value is not None]
    return found


# SDC as written by STA
def sdc_rows(path, view):
    text = re.sub(r"\\\n", " ", read(path))
    rows = []
    per_side = defaultdict(dict)

    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command, *arguments = split_words(line)
        try:
            if command not in COMMANDS:
                raise NotStructured
            found, positional = options(command, arguments)
            rows += command_rows(view, command, found, positional, per_side)
        except NotStructured:
            rows.append([view, "other"] + line.split())

    for (kind, *key), values in per_side.items():
        rows += [[view, kind, *key, side, *value] for side, value in collapse(values)]

    for kind, what in (("clock", "clocks"), ("input_delay", "input delays"), ("output_delay", "output delays")):
        if not any(row[1] == kind for row in rows):
            raise Unreadable(f"{path}: no {what}")
    return rows


def command_rows(view, command, found, positional, per_side):
    single = {name: values[-1] for name, values in found.items()}

    if command == "current_design":
        return [[view, "design"] + positional]

    if command == "create_clock":
        sources = [item for word in positional for item in objects(word)]
        name = unbrace(single["-name"]) if "-name" in single else (sources[0][1] if sources else None)
        if name is None or "-period" not in single:
            raise NotStructured
        period = number(single["-period"])
        if "-waveform" in single:
            waveform = [number(value) for value in unbrace(single["-waveform"]).split()]
        else:
            waveform = ["0", number(str(Decimal(period) / 2))]
        source = ",".join(sorted(label(item, "port") for item in sources)) or "-"
        return [[view, "clock", name, "period", period, "waveform", *waveform, "source", source]
                + (["-add"] if "-add" in found else [])]

    if command == "set_clock_uncertainty":
        if len(positional) < 2:
            raise NotStructured
        value = number(positional[0])
        clocks = [item for word in positional[1:] for item in objects(word)]
        checks = [check for check in ("setup", "hold") if f"-{check}" in found] or ["setup", "hold"]
        return [[view, "clock_uncertainty", label(clock, "clock"), check, value] for clock in clocks for check in checks]

    if command == "set_propagated_clock":
        return [[view, "propagated_clock", label(clock, "clock")] for word in positional for clock in objects(word)]

    if command in ("set_input_delay", "set_output_delay"):
        if len(positional) != 2 or len(found.get("-clock", [])) > 1:
            raise NotStructured
        clock = "-"
        if "-clock" in single:
            clock = ",".join(label(item, "clock") for item in objects(single["-clock"]))
        if "-clock_fall" in found:
            clock += ":fall"
        value = [number(positional[0])]
        if "-reference_pin" in single:
            value += ["-reference_pin", ",".join(label(item, "pin") for item in objects(single["-reference_pin"]))]
        value += sorted(flag for flag in found if flag not in ("-clock", "-reference_pin", "-clock_fall",
                                                                "-min", "-max", "-rise", "-fall"))
        kind = command[4:]
        for port in objects(positional[1]):
            for side in sides(found):
                per_side[(kind, label(port, "port"), clock)][side] = tuple(value)
        return []

    if command == "set_driving_cell":
        if len(positional) != 1:
            raise NotStructured
        value = []
        for option in ("-lib_cell", "-library", "-pin", "-from_pin", "-input_transition_rise",
                       "-input_transition_fall", "-multiply_by"):
            if option in single:
                word = unbrace(single[option])
                value += [option, number(word) if is_number(word) else word]
        value += sorted(flag for flag in ("-dont_scale", "-no_design_rule") if flag in found)
        for port in objects(positional[0]):
            for side in sides(found):
                per_side[("driving_cell", label(port, "port"))][side] = tuple(value)
        return []

    if command == "set_load":
        if len(positional) != 2 or ("-pin_load" in found and "-wire_load" in found):
            raise NotStructured
        value = (number(positional[0]), "-wire_load" if "-wire_load" in found else "-pin_load")
        for port in objects(positional[1]):
            for side in sides(found):
                per_side[("load", label(port, "port"))][side] = value
        return []

    if command == "set_case_analysis":
        if len(positional) != 2:
            raise NotStructured
        value = {"zero": "0", "one": "1"}.get(positional[0], positional[0])
        return [[view, "case_analysis", label(port, "port"), value] for port in objects(positional[1])]

    if command == "set_timing_derate":
        if len(positional) != 1:
            raise NotStructured
        extra = sorted(flag[1:] for flag in found if flag not in ("-early", "-late"))
        return [[view, "timing_derate", "_".join([side] + extra), number(positional[0])]
                for side in [side for side in ("early", "late") if f"-{side}" in found] or ["early", "late"]]

    # Exceptions, one row for each start and end they join
    def ends(option):
        return sorted({label(item, "") for word in found.get(option, []) for item in objects(word)}) or ["-"]

    if "-comment" in found or len(positional) != (0 if command == "set_false_path" else 1):
        raise NotStructured
    through = ";".join(",".join(sorted(label(item, "") for item in objects(word))) for word in found.get("-through", []))
    flags = "_".join(sorted(flag[1:] for flag in found if flag not in EXCEPTION_OPTIONS)) or "-"
    value = [number(positional[0])] if positional else []
    return [[view, command[4:], start, end, through or "-", flags] + value
            for start in ends("-from") for end in ends("-to")]


# Leading fields that name a row; the rest are its value
KEY_FIELDS = {
    "units": 3, "macro": 3, "pin": 3, "pin_statement": 4, "rect": 4, "polygon": 4,
    "design": 2, "clock": 3, "clock_uncertainty": 4, "propagated_clock": 3, "case_analysis": 3,
    "timing_derate": 3, "input_delay": 5, "output_delay": 5, "driving_cell": 4, "load": 4,
    "max_delay": 6, "min_delay": 6, "multicycle_path": 6, "false_path": 6,
}

SECTIONS = [
    ("units", "units", "database units per micron"),
    ("macro", "macro", "statement and values, origin 0 0 where none is written, size in microns"),
    ("pins", "pins", "pin NAME DIRECTION USE, then rect NAME LAYER x0 y0 x1 y1 in microns"),
    ("design", "design", "current design"),
    ("clock", "clocks", "name, period, waveform, source"),
    ("clock_uncertainty", "clock uncertainty", "clock, check, value"),
    ("propagated_clock", "propagated clocks", "clock"),
    ("case_analysis", "case analysis", "port, value"),
    ("timing_derate", "timing derates", "side, factor"),
    ("input_delay", "input delays", "port, clock, side, value, then reference pin and flags as written"),
    ("output_delay", "output delays", "port, clock, side, value, then reference pin and flags as written"),
    ("driving_cell", "driving cells", "port, side, cell, pin, input transitions"),
    ("load", "loads", "port, side, capacitance, kind"),
    ("max_delay", "maximum delays", "from, to, through, flags, value"),
    ("min_delay", "minimum delays", "from, to, through, flags, value"),
    ("multicycle_path", "multicycle paths", "from, to, through, flags, multiplier"),
    ("false_path", "false paths", "from, to, through, flags"),
    ("other", "other commands", "word for word"),
]
SECTION_ORDER = {name: index for index, (name, _, _) in enumerate(SECTIONS)}
HEADINGS = {name: f"{title}: {columns}" for name, title, columns in SECTIONS}
VIEWS = {"lef": 0, "func": 1, "shift": 2}
PIN_ORDER = {"pin": 0, "pin_statement": 1, "rect": 2, "polygon": 3}


def section(row):
    return "pins" if row[1] in PIN_ORDER else row[1]


# Each pin's rows follow its pin row; every other section in field order
def sort_key(row):
    fields = [natural(field) for field in row[2:]]
    if row[1] in PIN_ORDER:
        fields.insert(1, PIN_ORDER[row[1]])
    return VIEWS.get(row[0], len(VIEWS)), row[0], SECTION_ORDER.get(section(row), len(SECTIONS)), fields


def format_table(rows, heading):
    lines = [f"# {heading}"]
    groups = defaultdict(list)
    for row in sorted(rows, key=sort_key):
        groups[(row[0], section(row))].append(row)
    for (view, name), group in groups.items():
        lines += ["", f"# {view} {HEADINGS[name]}"]
        width = max(len(row) for row in group)
        widths = [max((len(row[column]) for row in group if len(row) > column + 1), default=0)
                  for column in range(width)]
        lines += ["  ".join(field.ljust(widths[column]) if column + 1 < len(row) else field
                            for column, field in enumerate(row)) for row in group]
    return "\n".join(lines) + "\n"


def parse_table(text):
    rows = [line.split() for line in text.splitlines() if line.strip() and not line.startswith("#")]
    return [row for row in rows if len(row) >= 2]


def split_row(row):
    count = KEY_FIELDS.get(row[1], len(row))
    return tuple(row[:count]), tuple(row[count:])


# Compare a reference pin by its pin name and presence alone. The register
# nearest the mean clock arrival is chosen again on every layout and named
# by synthesis, so its instance may change while the budget stays.
def masked(value):
    value = list(value)
    for index, field in enumerate(value[:-1]):
        if field == "-reference_pin":
            value[index + 1] = ",".join(re.sub(r"^.*/", "*/", pin) for pin in value[index + 1].split(","))
    return tuple(value)


def references(rows):
    found = defaultdict(set)
    for row in rows:
        if row[1] in ("input_delay", "output_delay") and "-reference_pin" in row:
            found[(row[0], row[3])].add(row[row.index("-reference_pin") + 1])
    return found


def compare(rows, against):
    wanted = parse_table(read(against))
    if not wanted:
        raise Unreadable(f"{against}: no rows")

    def grouped(table):
        counts, originals = defaultdict(Counter), {}
        for row in table:
            key, value = split_row(row)
            counts[key][masked(value)] += 1
            originals.setdefault((key, masked(value)), " ".join(row))
        return counts, originals

    (old, old_lines), (new, new_lines) = grouped(wanted), grouped(rows)
    keys = sorted(set(old) | set(new), key=lambda key: sort_key(list(key)))
    differences = []
    for key in keys:
        if old[key] != new[key]:
            lines = [f"  - {old_lines[(key, value)]}" for value in sorted(old[key] - new[key])]
            lines += [f"  + {new_lines[(key, value)]}" for value in sorted(new[key] - old[key])]
            differences.append(lines)

    name = Path(against).name
    notes = []
    old_references, new_references = references(wanted), references(rows)
    for view, clock in sorted(set(old_references) | set(new_references)):
        before, after = old_references.get((view, clock), set()), new_references.get((view, clock), set())
        if before != after and before and after:
            notes.append(f"NOTE interface: {view} {clock} delays refer to {', '.join(sorted(after))} "
                         f"({', '.join(sorted(before))} in {name})")

    if differences:
        count = len(differences)
        print(f"FAIL interface: {count} difference{'s' if count > 1 else ''} (- {name}, + the set)")
        for lines in differences[:20]:
            print("\n".join(lines))
        if count > 20:
            print(f"  ... {count - 20} more")
    else:
        print(f"PASS interface: {len(rows)} rows match {name}")
    print("\n".join(notes), end="\n" if notes else "")
    return not differences


def main():
    parser = argparse.ArgumentParser(description="Interface table of a top LEF and its two mode SDC files")
    parser.add_argument("lef")
    parser.add_argument("func_sdc")
    parser.add_argument("shift_sdc")
    parser.add_argument("--against", metavar="TABLE", help="compare with this table instead of writing one")
    arguments = parser.parse_args()

    try:
        rows = lef_rows(arguments.lef)
        rows += sdc_rows(arguments.func_sdc, "func")
        rows += sdc_rows(arguments.shift_sdc, "shift")
        if arguments.against:
            return 0 if compare(rows, arguments.against) else 1
        macro = next(row[3] for row in rows if row[1:3] == ["macro", "name"])
        sys.stdout.write(format_table(rows, f"Interface of {macro}: LEF abstract, then the func and shift constraints"))
    except Unreadable as error:
        print(f"FAIL interface: {error}", file=sys.stdout if arguments.against else sys.stderr)
        return 1
    return 0


sys.exit(main())
