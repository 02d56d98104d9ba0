# ------------------------------------------------------------------
# deck_summary.py   Antenna and density deck reports, one line a rule
# ------------------------------------------------------------------

# deck_summary.py antenna LEVEL REPORT
# deck_summary.py density LEVEL REPORT LOG
# Exit 0 when every rule is met and 3 on misses. A report that is missing,
# incomplete or in a form that this script does not know gives 2, and a
# crash gives Python's 1, so that only 0 and 3 mean the deck was judged.

import collections
import re
import sys
import xml.etree.ElementTree as tree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS   = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Cumulative ratio that each Ant.b/e and Ant.d/f marker carries
RATIO_TAGS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]))
RATIO_TAGS.update(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))

# Gates up to 10% over Ant.b's limit of 200 may stand. Every other marker of
# the stricter deck is a miss.
ANT_B_STANDING = 220.0


class Unreadable(Exception):
    pass


def fail(text):
    raise Unreadable(text)


# Report database
def read_report(path):
    try:
        root = tree.parse(path).getroot()
    except FileNotFoundError:
        fail("no report %s" % path)
    except tree.ParseError as error:
        fail("report %s unreadable (%s)" % (path, error))
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        fail("report %s is no KLayout report database" % path)

    descriptions = {}
    for category in root.find("categories").iter("category"):
        descriptions[category.findtext("name", "").strip("'")] = category.findtext("description", "")

    items = collections.defaultdict(list)
    for item in root.find("items").iter("item"):
        rule = item.findtext("category", "").strip().strip("'")
        if rule not in descriptions:
            fail("report %s has a marker of unlisted category '%s'" % (path, rule))
        polygon = None
        tags = {}
        texts = []
        for value in item.find("values").iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                tags[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon: ", "box: ")) and polygon is None:
                polygon = text.split(": ", 1)[1]
            elif text.startswith("text: "):
                texts.append(text[6:].strip("'"))
            else:
                fail("report %s: marker of %s has an unknown value '%s'" % (path, rule, text[:60]))
        if polygon is None:
            fail("report %s: marker of %s has no shape" % (path, rule))
        cell = item.findtext("cell", "").strip()
        if cell != root.findtext("top-cell", "").strip():
            polygon = "%s in %s" % (polygon, cell)
        items[rule].append((polygon, tags, texts))
    return descriptions, items


# Markers inside a subcell come in its own coordinates, once for all its copies
def centre(polygon):
    shape, _, cell = polygon.partition(" in ")
    points = [[float(number) for number in point.split(",")] for point in shape.strip("()").split(";")]
    xs, ys = zip(*points)
    return "(%.3f, %.3f)%s" % ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, " in " + cell if cell else "")


def description_limit(description):
    match = re.search(r"[=:] *([0-9.]*[0-9])\.? *$", description)
    return float(match.group(1)) if match else None


# ------------------------------------------------------------------
# Antenna
# ------------------------------------------------------------------

def antenna_rules():
    rules = ["Ant.a", "Ant.c"]
    rules += ["Ant.%s_%s" % (kind, metal) for metal in METALS for kind in "be"]
    rules += ["Ant.%s_%s" % (kind, via) for via in VIAS for kind in "df"]
    return rules + ["Ant.g", "Ant.h", "Ant.i"]


def antenna(level, path):
    descriptions, items = read_report(path)
    rules = antenna_rules()
    missing = [rule for rule in rules if rule not in descriptions]
    if missing:
        fail("report %s lacks %d antenna rules (%s ...), so the deck did not finish" % (path, len(missing), missing[0]))
    unknown = sorted(set(descriptions) - set(rules))
    if unknown:
        fail("report %s has unknown rules %s" % (path, ", ".join(unknown)))

    print("antenna strict %s: %s" % (level, path))
    gates = {}
    others = 0
    for rule in rules:
        markers = items.get(rule, [])
        layer = rule.split("_", 1)[1] if "_" in rule else None
        ratios = []
        for polygon, tags, texts in markers:
            if layer is None:
                continue
            if RATIO_TAGS[layer] not in tags:
                fail("report %s: marker of %s carries no %s" % (path, rule, RATIO_TAGS[layer]))
            ratio = tags[RATIO_TAGS[layer]]
            ratios.append(ratio)
            if rule.startswith("Ant.b_"):
                first = gates.setdefault(polygon, [layer, ratio, ratio])
                first[2] = max(first[2], ratio)
        if not rule.startswith("Ant.b_"):
            others += len(markers)
        limit = description_limit(descriptions[rule])
        worst = "worst %8.1f" % max(ratios) if ratios else " " * 14
        print("  %-16s %6d markers  %s  limit %s" % (rule, len(markers), worst, "%g" % limit if limit is not None else "-"))

    # Each gate comes once, at the first layer where it goes over
    over = sorted(gates.items(), key=lambda gate: -gate[1][2])
    misses = [gate for gate in over if gate[1][2] > ANT_B_STANDING]
    for polygon, (layer, first, worst) in over[:10]:
        print("  gate at %-32s over from %-9s at %7.1f, worst %7.1f" % (centre(polygon), layer, first, worst))
    if len(over) > 10:
        print("  ... %d gates more" % (len(over) - 10))

    worst = over[0][1][2] if over else 0.0
    standing = len(over) - len(misses)
    if misses or others:
        print("FAIL antenna strict %s: %d gate%s over %g, %d other markers, worst ratio %.1f" %
              (level, len(misses), "" if len(misses) == 1 else "s", ANT_B_STANDING, others, worst))
        return 3
    if not over:
        print("PASS antenna strict %s: no marker, every gate under 200" % level)
        return 0
    print("PASS antenna strict %s: no gate over %g, %d between 200 and %g, worst ratio %.1f" %
          (level, ANT_B_STANDING, standing, ANT_B_STANDING, worst))
    return 0


# ------------------------------------------------------------------
# Density
# ------------------------------------------------------------------

# Global rules by the layer of the deck's density table
GLOBAL_RULES = {
    "Activ":     [("AFil.g", "Min"), ("AFil.g1", "Max")],
    "GatPoly":   [("GFil.g", "Min")],
    "Metal1":    [("M1.j", "Min"), ("M1.k", "Max")],
    "Metal2":    [("M2.j", "Min"), ("M2.k", "Max")],
    "Metal3":    [("M3.j", "Min"), ("M3.k", "Max")],
    "Metal4":    [("M4.j", "Min"), ("M4.k", "Max")],
    "Metal5":    [("M5.j", "Min"), ("M5.k", "Max")],
    "TopMetal1": [("TM1.c", "Min"), ("TM1.d", "Max")],
    "TopMetal2": [("TM2.c", "Min"), ("TM2.d", "Max")],
    "LBE":       [("LBE.i", "Max")],
}
WINDOW_RULES = ["AFil.g2", "AFil.g3"] + ["M%dFil.%s" % (number, kind) for number in range(1, 6) for kind in "hk"]
SLIT_RULES   = ["Slt.i_%s" % name for name in ["M1", "M2", "M3", "M4", "M5", "TM1", "TM2"]]
SANITY_RULES = ["DEN.BND.1", "DEN.BND.2", "DEN.BND.3"]

# Window side of AFil.g2/g3 and MnFil.h/k. The deck drops every window that
# does not fit inside the block, so a smaller block gets no window marker.
WINDOW_UM = 800.0


def read_density_table(path):
    table = {}
    area = None
    box = None
    finished = False
    try:
        lines = open(path, encoding="utf-8", errors="replace").read().splitlines()
    except FileNotFoundError:
        fail("no deck log %s" % path)
    for line in lines:
        match = re.search(r": (\w+) +Density % = *([0-9.]+)% *\[(.*)\]", line)
        if match:
            limits = dict((name, float(value)) for name, value in re.findall(r"(Min|Max) = *([0-9.]+)%", match.group(3)))
            table[match.group(1)] = (float(match.group(2)), limits)
        match = re.search(r"(prBoundary \(189/0\)|EdgeSeal\.boundary \(39/4\)|layout extent) for chip area: ([0-9.e+]+) um\^2", line)
        if match:
            area = (match.group(1), float(match.group(2)))
        match = re.search(r": Using bbox \(([-0-9.e+]+),([-0-9.e+]+);([-0-9.e+]+),([-0-9.e+]+)\)", line)
        if match:
            left, bottom, right, top = (float(number) for number in match.groups())
            box = (right - left, top - bottom)
        if "DRC run for density table completed" in line:
            finished = True
    if not finished:
        fail("deck log %s has no completion line, so the deck did not finish" % path)
    missing = [layer for layer in GLOBAL_RULES if layer not in table]
    if missing:
        fail("deck log %s has no density figure for %s" % (path, ", ".join(missing)))
    if area is None or box is None:
        fail("deck log %s gives no chip area or window box" % path)
    return table, area, box


def detail(texts, name):
    for text in texts:
        match = re.match(r"%s *: *([0-9.]+)" % name, text)
        if match:
            return float(match.group(1))
    fail("density marker without %s" % name)


def density(level, path, log):
    descriptions, items = read_report(path)
    table, (source, area), (width, height) = read_density_table(log)
    known = {rule for rules in GLOBAL_RULES.values() for rule, bound in rules} | set(WINDOW_RULES) | set(SLIT_RULES) | set(SANITY_RULES)
    unknown = sorted(set(descriptions) - known)
    if unknown:
        fail("report %s has unknown rules %s" % (path, ", ".join(unknown)))
    missing = [rule for rule in SLIT_RULES if rule not in descriptions]
    if missing:
        fail("report %s lacks %s, so the deck did not finish" % (path, ", ".join(missing)))

    print("density %s: %s" % (level, path))
    print("  area %.0f um2 from the %s, box %.2f x %.2f um" % (area, source, width, height))
    misses = []

    # Whole block
    for layer, rules in GLOBAL_RULES.items():
        figure, limits = table[layer]
        for rule, bound in rules:
            limit = limits.get(bound)
            if limit is None:
                fail("deck log %s gives no %s limit for %s" % (log, bound, layer))
            missed = rule in items
            if missed:
                figure = detail(items[rule][0][2], "ratio_percent")
            short = figure < limit if bound == "Min" else figure > limit
            if missed != short and abs(figure - limit) > 0.01:
                fail("%s: the report and the deck's table disagree (%.2f%% against %s %.2f%%)" % (rule, figure, bound, limit))
            gap = abs(figure - limit)
            print("  %-10s %-9s %6.2f%%  %s %5.2f%%  %s" % (rule, layer, figure, bound.lower(), limit,
                                                           "misses by %.2f points" % gap if missed else "meets"))
            if missed:
                misses.append("%s %.2f%% (%s %.2f%%, %.2f points %s)" % (rule, figure, bound.lower(), limit, gap,
                                                                      "short" if bound == "Min" else "over"))

    # Windows of 800 x 800 um, clipped to the block
    fits = width >= WINDOW_UM and height >= WINDOW_UM
    for rule in WINDOW_RULES:
        markers = items.get(rule, [])
        if not markers:
            print("  %-10s %-9s %s" % (rule, "windows", "every window meets" if fits else
                                       "not judged, no %g um window fits the block" % WINDOW_UM))
            continue
        ratios = [detail(texts, "ratio_percent") for polygon, tags, texts in markers]
        limit = detail(markers[0][2], "limit_percent")
        worst = min(ratios) if rule.endswith((".g2", ".h")) else max(ratios)
        print("  %-10s %-9s %6.2f%%  limit %5.2f%%  %d windows miss, by %.2f points at worst" %
              (rule, "windows", worst, limit, len(markers), abs(worst - limit)))
        misses.append("%s %d windows, worst %.2f%% (limit %.2f%%, %.2f points)" % (rule, len(markers), worst, limit,
                                                                                 abs(worst - limit)))

    for rule in SLIT_RULES + SANITY_RULES:
        if rule not in descriptions:
            continue
        count = len(items.get(rule, []))
        print("  %-10s %-9s %d markers" % (rule, "plates", count))
        if count:
            misses.append("%s %d markers" % (rule, count))

    if misses:
        print("FAIL density %s as handed off: %d rules miss: %s" % (level, len(misses), "; ".join(misses)))
        return 3
    print("PASS density %s: every rule met as handed off" % level)
    return 0


try:
    if sys.argv[1:2] == ["antenna"] and len(sys.argv) == 4:
        sys.exit(antenna(sys.argv[2], sys.argv[3]))
    if sys.argv[1:2] == ["density"] and len(sys.argv) == 5:
        sys.exit(density(sys.argv[2], sys.argv[3], sys.argv[4]))
    print("usage: deck_summary.py antenna LEVEL REPORT | density LEVEL REPORT LOG", file=sys.stderr)
    sys.exit(2)
except Unreadable as error:
    check = "antenna strict" if sys.argv[1] == "antenna" else "density"
    print("FAIL %s %s: %s" % (check, sys.argv[2], error))
    sys.exit(2)
