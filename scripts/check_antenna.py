#!/usr/bin/env python3
"""Antenna check of a final GDS with diodes counted only where they join.

The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc)
counts a gate as protected on every layer when any diffusion of over
0.16 um2 is on its net, even where that diffusion joins the gate only
through a higher metal: a gate then sees the charge of the lower layers with
no diode. This check derives, at run time and into the work folder, a copy
of the deck in which a diode protects a gate on a layer only where it joins
at or below that layer (the derivation that 'signoff help closing' gives
for ihp-sg13g2), runs it on the GDS, and fails on any marker: the bar is the
kit's ratio of 200 (Ant.b) with no exception.

It fails as well on a missing GDS or deck, a derivation that does not apply
(the kit's deck changed), a crash or time-out of klayout, a missing or
unreadable report, and a report without the deck's rule sections.

Usage: check_antenna.py GDS WORK [--def DEF --lef LEF ...] [--threads N]
                        [--timeout SECONDS]
With a DEF and the SRAMs' LEFs, each marker is named by the macro that holds
it, with its place in the macro's frame.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

TOP = "maesteg_frm"

# (pattern, replacement, expected number of matches) applied in order to the
# kit's deck; each must match exactly as often as given
SUBSTITUTIONS = [
    # the deck's own folder, so that the copy finds the kit's JSON files
    (r"^ *script_dir = .*$", None, 1),
    # the diode's presence no longer protects the whole net
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # each layer's ratio sees the diode joined up to that layer
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
]

# Sections the report must hold, or the deck did not run through
REQUIRED_CATEGORIES = ["Ant.a", "Ant.c"] + [
    f"Ant.{r}_{m}" for r in ("b", "e") for m in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
]


def fail(message):
    print(f"ANTENNA CHECK FAIL: {message}")
    sys.exit(1)


def derive_deck(kit_deck, out_path):
    with open(kit_deck) as f:
        text = f.read()
    deck_dir = os.path.dirname(os.path.abspath(kit_deck))
    for pattern, replacement, expected in SUBSTITUTIONS:
        if replacement is None:
            replacement = f"script_dir = '{deck_dir}'"
            text, n = re.subn(pattern, lambda m: replacement, text, flags=re.M)
        else:
            text, n = re.subn(pattern, replacement, text, flags=re.M)
        if n != expected:
            fail(f"derivation of the deck: '{pattern}' matched {n} times, not {expected}")
    with open(out_path, "w") as f:
        f.write("# Derived at run time by scripts/check_antenna.py from the kit's antenna deck\n")
        f.write(text)


def read_lefs(paths):
    """Macro sizes."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as f:
            for line in f:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": {}}
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and pin and words[0] == "RECT" and pin not in macros[macro]["pins"]:
                    x0, y0, x1, y1 = map(float, words[1:5])
                    macros[macro]["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return macros


def read_def_macros(path, macros):
    """Placed instances of the LEF macros: name, master, origin, orientation."""
    placed = []
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as f:
        for line in f:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            m = pattern.match(line)
            if m and m.group(2) in macros:
                placed.append((m.group(1).replace("\\", ""), m.group(2),
                               int(m.group(3)) / units, int(m.group(4)) / units, m.group(5)))
    return placed


def locate(x, y, placed, macros):
    """The macro that holds a point, with the point in the macro's own frame."""
    for name, master, x0, y0, orient in placed:
        w, h = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW", "R90", "R270"):
            w, h = h, w
        if x0 <= x <= x0 + w and y0 <= y <= y0 + h:
            local_x = x - x0 if orient in ("N", "R0", "FS", "MX") else x0 + w - x
            local_y = y - y0 if orient in ("N", "R0", "FN", "MY") else y0 + h - y
            return f"in {name} ({master} at {local_x:.2f}, {local_y:.2f} in its frame)"
    return "outside the macros"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("work")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
        fail(f"no GDS at {args.gds}")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit_deck = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no kit antenna deck at {kit_deck}")
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "antenna_strict.drc")
    report = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "antenna_klayout.log")
    derive_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={TOP}", "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    try:
        with open(log, "w") as out:
            rc = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                timeout=args.timeout).returncode
    except FileNotFoundError:
        fail("klayout is not installed")
    except subprocess.TimeoutExpired:
        fail(f"klayout did not end within {args.timeout} s ({log})")
    if rc != 0:
        fail(f"klayout exited with {rc} ({log})")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report ({log})")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"report {report} does not parse: {error}")
    if root.findtext("top-cell") != TOP:
        fail(f"report {report} is not of cell {TOP}")
    categories = {c.findtext("name") for c in root.iter("category") if c.findtext("name")}
    missing = [c for c in REQUIRED_CATEGORIES if c not in categories]
    if missing:
        fail(f"report {report} lacks the sections {' '.join(missing)}")

    placed, macros = [], {}
    if args.def_file:
        if not os.path.isfile(args.def_file):
            fail(f"no DEF at {args.def_file}")
        macros = read_lefs(args.lef)
        placed = read_def_macros(args.def_file, macros)
        if not placed:
            fail(f"no macro of the LEFs placed in {args.def_file}")

    items = root.find("items")
    markers = []
    for item in (items if items is not None else []):
        category = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon:") or v.startswith("box:")), None)
        if polygon is None:
            fail(f"marker of {category} without a shape in {report}")
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", polygon.split(":", 1)[1])]
        xs, ys = numbers[0::2], numbers[1::2]
        x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        ratios = {}
        for v in values:
            m = re.match(r"\[#(\w+)\] float: (\S+)", v)
            if m:
                ratios[m.group(1)] = float(m.group(2))
        layer = re.match(r"Ant\.\w_(\w+)", category)
        ratio = None
        if layer:
            short = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
                     "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
                     "TopMetal2": "sum_m1_tm2"}.get(layer.group(1))
            ratio = ratios.get(short)
        where = locate(x, y, placed, macros) if placed else ""
        markers.append((category, x, y, ratio, where))

    label = f" {args.label}" if args.label else ""
    for category, x, y, ratio, where in markers:
        text = f"{ratio:.1f}" if ratio is not None else "-"
        print(f"marker {category:14s} at ({x:.3f}, {y:.3f}) ratio {text} {where}")
    if markers:
        print(f"ANTENNA CHECK FAIL{label}: {len(markers)} markers in {args.gds} ({report})")
        sys.exit(1)
    print(f"ANTENNA CHECK PASS{label}: 0 markers in {len(REQUIRED_CATEGORIES)} rule sections of {args.gds}")


if __name__ == "__main__":
    main()
