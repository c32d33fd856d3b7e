"""usage: $PYTHON_EXE scripts/compare_views.py --views DIR --def FINAL.def --layout FINAL.odb --spef FINAL.spef
       --layout-run COMMAND --timer COMMAND --out DIR [--corners slow typical fast]"""

import argparse
import os
import re
import shlex
import subprocess
import sys

CORNERS = {"slow": "ss", "typical": "tt", "fast": "ff"}

# Setup and hold come from the view's tables at zero slew, a point of the table. Clock to output is
# read at the 5 fF load, which lies between two points of the table.
TOLERANCE = {"setup": 1.0, "hold": 1.0, "late": 3.0, "early": 3.0}


def lef_pins(path):
    """{pin: (direction, [(layer, x0, y0, x1, y1)])} and the macro size of the abstract."""
    pins, size = {}, None
    pin = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = [None, []]
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin][0] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin][1].append((layer,) + tuple(round(float(value), 3) for value in words[1:5]))
    return pins, size


def def_pins(path):
    """{pin: (direction, [(layer, x0, y0, x1, y1)])} in um, the die size and the supply stripes."""
    pins, stripes = {}, {}
    units = 1000.0
    die = None
    section = None
    pin = None
    net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    pins[pin] = [None, [], None, None]
                if "DIRECTION" in words:
                    pins[pin][0] = words[words.index("DIRECTION") + 1]
                if "LAYER" in words:
                    at = words.index("LAYER")
                    pins[pin][2] = (words[at + 1], [float(word) for word in words[at + 3:at + 5] + words[at + 7:at + 9]])
                for keyword in ("FIXED", "PLACED"):
                    if keyword in words:
                        at = words.index(keyword)
                        pins[pin][3] = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match:
                    layer, width = match.group(1), float(match.group(2))
                    x0, y0 = float(match.group(3)), float(match.group(4))
                    x1 = x0 if match.group(5) == "*" else float(match.group(5))
                    y1 = y0 if match.group(6) == "*" else float(match.group(6))
                    half = width / 2
                    if y0 == y1:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    else:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    stripes.setdefault(net, set()).add((layer,) + tuple(round(value / units, 3) for value in box))
    placed = {}
    for name, (direction, _, shape, place) in pins.items():
        if shape is None or place is None or place[2] != "N":
            placed[name] = (direction, [])
            continue
        layer, (x0, y0, x1, y1) = shape
        x, y = place[0], place[1]
        placed[name] = (direction, [(layer,) + tuple(round(value / units, 3) for value in (x + x0, y + y0, x + x1, y + y1))])
    return placed, die, stripes


def side(box, size):
    _, x0, y0, x1, y1 = box
    width, height = size
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(gaps, key=gaps.get)


def compare_pins(lef_path, def_path, verdict):
    pins, size = lef_pins(lef_path)
    placed, die, stripes = def_pins(def_path)
    verdict("size", size == die, "abstract %s um, die %s um" % (size, die))

    signals = {name for name in placed}
    supplies = {name for name in pins if name not in signals}
    missing = sorted(signals - set(pins))
    verdict("pin_names", not missing and len(signals) > 0,
            "%d signal pins in the DEF, %d in the abstract beside %s; missing %s"
            % (len(signals), len(set(pins) & signals), " ".join(sorted(supplies)) or "no supply", missing[:5] or "none"))

    wrong_direction, wrong_shape, by_side = [], [], {}
    for name in sorted(signals & set(pins)):
        direction, boxes = placed[name]
        if pins[name][0] != direction:
            wrong_direction.append(name)
        if sorted(pins[name][1]) != sorted(boxes) or not boxes:
            wrong_shape.append(name)
            continue
        key = (side(boxes[0], die), boxes[0][0])
        by_side[key] = by_side.get(key, 0) + 1
    verdict("pin_directions", not wrong_direction, "%d differ%s" % (len(wrong_direction), ", " + " ".join(wrong_direction[:5]) if wrong_direction else ""))
    verdict("pin_shapes", not wrong_shape,
            "%d pins with layer and rectangle as placed, %d differ%s" % (len(signals) - len(wrong_shape), len(wrong_shape),
                                                                      ", among them " + " ".join(wrong_shape[:5]) if wrong_shape else ""))
    print("pins by side and layer: " + ", ".join("%s %s %d" % (key[0], key[1], count) for key, count in sorted(by_side.items())))

    # every supply stripe of the layout stands in the abstract's pin of its net
    for net in ("VDD", "VSS"):
        drawn = {box for box in stripes.get(net, set())}
        held = set(pins.get(net, (None, []))[1])
        lost = drawn - held
        verdict("supply_" + net, net in pins and drawn and not lost,
                "%d stripes in the DEF, %d of them in the abstract" % (len(drawn), len(drawn) - len(lost)))


def wrapper(netlist, path):
    """A top level that holds the view as one instance, with the block's ports."""
    with open(netlist) as source:
        text = source.read(4_000_000)
    body = text[text.index("module iprs"):]
    body = body[:body.index("\n wire") if "\n wire" in body else len(body)]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);", body, re.M)
    if not declarations:
        raise ValueError("no port declarations in %s" % netlist)
    names = [name for _, _, name in declarations]
    with open(path, "w") as out:
        out.write("module iprs_top (%s);\n" % ", ".join(names))
        for direction, width, name in declarations:
            out.write(" %s %s%s;\n" % (direction, width + " " if width else "", name))
        out.write(" iprs u_iprs (%s);\nendmodule\n" % ", ".join(".%s(%s)" % (name, name) for name in names))


def run_timing(command, environment, log):
    if os.path.exists(environment["PORT_TIMING_OUT"]):
        os.remove(environment["PORT_TIMING_OUT"])
    with open(log, "w") as output:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=output, stderr=subprocess.STDOUT).returncode
    if status or not os.path.exists(environment["PORT_TIMING_OUT"]):
        raise RuntimeError("%s ended with exit %d (see %s)" % (" ".join(command), status, log))


def read_timing(path):
    figures = {}
    with open(path) as result:
        for line in result:
            if line.startswith("#"):
                continue
            words = line.split()
            figures[words[0]] = dict(zip(words[1::2], words[2::2]))
    return figures


def compare_timing(block, view, corner, verdict):
    strangers = sorted(set(view) - set(block))
    verdict("ports/%s" % corner, not strangers and len(view) == len(block),
            "%d ports in the block, %d in the view%s" % (len(block), len(view),
                                                         ", only in the view " + " ".join(strangers[:5]) if strangers else ""))
    for kind in ("setup", "hold", "late", "early"):
        ports = sorted(name for name in block if kind in block[name])
        timed = [name for name in ports if block[name][kind] != "none"]
        unmatched = [name for name in ports if view.get(name, {}).get(kind) in (None, "none") and name in timed]
        extra = [name for name in ports if view.get(name, {}).get(kind) not in (None, "none") and name not in timed]
        worst = None
        differ = []
        for name in timed:
            if name in unmatched:
                continue
            own, held = float(block[name][kind]), float(view[name][kind])
            gap = held - own
            if abs(gap) > TOLERANCE[kind]:
                differ.append(name)
            if worst is None or abs(gap) > abs(worst[1]):
                worst = (name, gap)
        label = {"setup": "setup", "hold": "hold", "late": "clock to output, late", "early": "clock to output, early"}[kind]
        values = [float(block[name][kind]) for name in timed]
        extreme = (max if kind in ("setup", "hold", "late") else min)(values) if values else float("nan")
        detail = "%s: %d ports timed, block's %s %.1f ps, largest view-block gap %s" % (
            label, len(timed), "largest" if kind != "early" else "least", extreme,
            "%+.2f ps at %s" % (worst[1], worst[0]) if worst else "none")
        if unmatched or extra or differ:
            detail += "; %d without an arc in the view, %d with an arc only there, %d over %.0f ps" % (
                len(unmatched), len(extra), len(differ), TOLERANCE[kind])
        verdict("%s/%s" % (kind, corner), bool(timed) and not unmatched and not extra and not differ, detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--layout-run", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    arguments = parser.parse_args()

    results = []

    def verdict(item, ok, detail):
        results.append(ok)
        print("%s %-12s %s" % ("PASS" if ok else "FAIL", item, detail), flush=True)

    os.makedirs(arguments.out, exist_ok=True)
    if os.path.exists(os.path.join(arguments.out, "wrapper.v")):
        os.remove(os.path.join(arguments.out, "wrapper.v"))
    try:
        compare_pins(os.path.join(arguments.views, "iprs.lef"), arguments.def_file, verdict)
    except Exception as error:
        verdict("pins", False, "could not run: %s" % error)

    wrapper_path = os.path.join(arguments.out, "wrapper.v")
    for corner in arguments.corners:
        try:
            if not os.path.exists(wrapper_path):
                wrapper(os.path.join(arguments.views, "iprs.v"), wrapper_path)
            block_path = os.path.join(arguments.out, "block_%s.txt" % corner)
            view_path = os.path.join(arguments.out, "view_%s.txt" % corner)
            common = {"PORT_TIMING_CORNER": corner}
            run_timing(shlex.split(arguments.layout_run) + ["scripts/port_timing.tcl"],
                       {**common, "PORT_TIMING_SIDE": "block", "PORT_TIMING_OUT": block_path,
                        "PORT_TIMING_LAYOUT": arguments.layout, "PORT_TIMING_SPEF": arguments.spef},
                       os.path.join(arguments.out, "block_%s.log" % corner))
            liberty = os.path.join(arguments.views, "iprs_%s.lib" % CORNERS[corner])
            run_timing(shlex.split(arguments.timer) + ["scripts/port_timing.tcl"],
                       {**common, "PORT_TIMING_SIDE": "view", "PORT_TIMING_OUT": view_path,
                        "PORT_TIMING_LIBERTY": liberty, "PORT_TIMING_WRAPPER": wrapper_path},
                       os.path.join(arguments.out, "view_%s.log" % corner))
            compare_timing(read_timing(block_path), read_timing(view_path), corner, verdict)
        except Exception as error:
            verdict("timing/%s" % corner, False, "could not run: %s" % error)

    failed = results.count(False)
    if failed:
        print("FAIL: %d of %d items" % (failed, len(results)))
        return 1
    print("PASS: all %d items" % len(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
