#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

import klayout.db as db

RAILS = {"VDD": "POWER", "VSS": "GROUND"}
FEED_LAYER = "M9"


class Unreadable(Exception):
    pass


def statements(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if text:
                yield number, text.rstrip(";").split()


def microns(text, dbu_per_micron):
    return round(float(text) * dbu_per_micron)


def read_abstract(path, dbu):
    abstract = {"pins": {}, "pin_count": {}, "obs": {}, "size": None, "name": None, "class": None, "origin": (0, 0)}
    pin = None
    port = None
    obs = False
    layer = None
    units = False
    for number, words in statements(path):
        key = words[0]
        where = f"{path} line {number}"
        if units:
            if key == "DATABASE" and words[1] == "MICRONS":
                continue
            elif key == "END" and words[1:] == ["UNITS"]:
                units = False
            else:
                raise Unreadable(f"{where} can't be read: {' '.join(words)}")
        elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "SYMMETRY", "SITE", "SHAPE"):
            continue
        elif key == "UNITS":
            units = True
        elif key == "MACRO":
            if abstract["name"] is not None:
                raise Unreadable(f"{where}: a second macro {words[1]}")
            abstract["name"] = words[1]
        elif key == "CLASS":
            abstract["class"] = " ".join(words[1:])
        elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
            abstract["size"] = (microns(words[1], dbu), microns(words[3], dbu))
        elif key == "ORIGIN":
            abstract["origin"] = (microns(words[1], dbu), microns(words[2], dbu))
        elif key == "PIN" and pin is None:
            name = words[1]
            abstract["pin_count"][name] = abstract["pin_count"].get(name, 0) + 1
            pin = abstract["pins"].setdefault(name, {"direction": None, "use": None, "ports": 0, "shapes": []})
        elif key in ("DIRECTION", "USE") and pin is not None and port is None:
            pin[key.lower()] = words[1]
        elif key == "PORT" and pin is not None:
            port = True
            pin["ports"] += 1
        elif key == "OBS" and pin is None:
            obs = True
        elif key == "LAYER" and (port or obs):
            layer = words[1]
        elif key == "RECT" and layer is not None and len(words) == 5:
            box = db.Box(*(microns(value, dbu) for value in words[1:]))
            if obs:
                abstract["obs"].setdefault(layer, []).append(box)
            else:
                pin["shapes"].append((layer, box))
        elif key == "POLYGON" and layer is not None and len(words) >= 7 and len(words) % 2 == 1:
            values = [microns(value, dbu) for value in words[1:]]
            polygon = db.Polygon([db.Point(x, y) for x, y in zip(values[::2], values[1::2])])
            if obs:
                abstract["obs"].setdefault(layer, []).append(polygon)
            else:
                pin["shapes"].append((layer, polygon))
        elif key == "END":
            if port:
                port = None
                layer = None
            elif obs:
                obs = False
                layer = None
            elif pin is not None and words[1:] and words[1] in abstract["pins"]:
                pin = None
            elif words[1:] == [abstract["name"]] or words[1:] == ["LIBRARY"]:
                continue
            else:
                raise Unreadable(f"{where} can't be read: {' '.join(words)}")
        else:
            raise Unreadable(f"{where} can't be read: {' '.join(words)}")
    if abstract["name"] is None or abstract["size"] is None:
        raise Unreadable(f"{path} holds no macro with a size")
    return abstract


def def_section(path, name):
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside and line.startswith(f"{name} "):
                inside = True
            elif inside and line.startswith(f"END {name}"):
                return " ".join(lines)
            elif inside:
                lines.append(line.strip())
    raise Unreadable(f"{path} has no {name} section")


def read_layout_pins(path):
    with open(path) as handle:
        header = handle.read(1 << 16)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", header, re.M)
    if not units or not die:
        raise Unreadable(f"{path} gives no units or die area in its header")
    pins = {}
    for statement in def_section(path, "PINS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: a pin statement that can't be read: {statement.strip()[:80]}")
        name = words[1]
        pin = {"net": None, "direction": None, "use": None, "shapes": [], "at": None}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise Unreadable(f"{path}: pin {name} can't be read at '{words[index]}'")
            key = words[index + 1]
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = words[index + 2]
                index += 3
            elif key in ("SPECIAL", "PORT"):
                index += 2
            elif key == "LAYER" and words[index + 3] == "(" and words[index + 7] == "(":
                corners = [int(words[index + offset]) for offset in (4, 5, 8, 9)]
                pin["shapes"].append((words[index + 2], db.Box(*corners)))
                index += 11
            elif key in ("PLACED", "FIXED", "COVER") and words[index + 2] == "(":
                if pin["at"] is not None:
                    raise Unreadable(f"{path}: pin {name} has more than one placed port")
                if words[index + 6] != "N":
                    raise Unreadable(f"{path}: pin {name} stands in orientation {words[index + 6]}, which is not handled")
                pin["at"] = db.Vector(int(words[index + 3]), int(words[index + 4]))
                index += 7
            else:
                raise Unreadable(f"{path}: pin {name} can't be read at '+ {key}'")
        if pin["at"] is None:
            raise Unreadable(f"{path}: pin {name} is not placed")
        pin["shapes"] = [(layer, box.moved(pin["at"])) for layer, box in pin["shapes"]]
        if name in pins:
            raise Unreadable(f"{path}: pin {name} is given twice")
        pins[name] = pin
    dbu = int(units.group(1))
    corners = [int(value) for value in die.groups()]
    return dbu, db.Box(*corners), pins


def read_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    header = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not header:
        raise Unreadable(f"{path} has no module {module}")
    names = [name.strip() for name in header.group(1).split(",")]
    declared = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                header.group(2), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                declared[f"{name}[{bit}]"] = direction
        else:
            declared[name] = direction
        if name not in names:
            raise Unreadable(f"{path}: {name} is declared but not in the port list of {module}")
    missing = [name for name in names if name not in declared and not any(key.startswith(f"{name}[") for key in declared)]
    if missing:
        raise Unreadable(f"{path}: ports {', '.join(missing)} of {module} are not declared")
    return declared


def feed_points(path, dbu):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    points = {}
    for rail in RAILS:
        listed = sources.get(rail)
        if not listed:
            raise Unreadable(f"{path} lists no feed point of {rail}")
        points[rail] = [(layer, db.Point(round(x * dbu), round(y * dbu))) for layer, x, y in listed]
    return points


def routing_layers(path):
    layers = []
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and layer not in layers:
                layers.append(layer)
    if not layers:
        raise Unreadable(f"{path} defines no routing layer")
    return layers


def layout_metal(def_path, lefs, layers):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # cells take their LEF geometry, because a macro with a FOREIGN name would otherwise be left empty for its GDS
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_path, options)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if empty:
        raise Unreadable(f"{def_path} places {len(empty)} masters that no LEF gives, such as {', '.join(empty[:3])}")
    top = layout.top_cell()
    metal = {layer: db.Region() for layer in layers}
    counts = {layer: 0 for layer in layers}
    for index in layout.layer_indexes():
        base, _, purpose = layout.get_info(index).name.partition(".")
        if base in metal and purpose != "LABEL":
            shapes = db.Region(top.begin_shapes_rec(index))
            counts[base] += shapes.count()
            metal[base] += shapes
    return layout.dbu, metal, counts


def region_of(shapes):
    region = db.Region()
    for shape in shapes:
        region.insert(shape)
    return region


def extent(region, dbu):
    box = region.bbox()
    return f"({box.left / dbu:.3f}, {box.bottom / dbu:.3f}) to ({box.right / dbu:.3f}, {box.top / dbu:.3f})"


def layers_of(shapes):
    return sorted({layer for layer, _ in shapes}, key=lambda name: (len(name), name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--feeds", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    results = []

    def figure(name, value, limit, passed):
        results.append(f"{'handoff lef ' + name:<28} {value:<64} {limit:<26} {'PASS' if passed else 'FAIL'}")

    try:
        dbu, die, pins = read_layout_pins(arguments.def_path)
        abstract = read_abstract(arguments.lef, dbu)
        ports = read_ports(arguments.netlist, arguments.design)
        feeds = feed_points(arguments.feeds, dbu)
        layers = routing_layers(arguments.tech_lef)
        layout_dbu, metal, shape_counts = layout_metal(arguments.def_path,
                                                       [arguments.tech_lef] + arguments.cell_lef + arguments.macro_lef,
                                                       layers)
        if round(layout_dbu * dbu) != 1:
            raise Unreadable(f"the layout reads at {layout_dbu} um per unit, not {1 / dbu}")
    except (Unreadable, OSError, ValueError, IndexError, KeyError, TypeError, RuntimeError) as error:
        message = f"handoff lef: the check could not run: {error}"
        print(message)
        with open(arguments.out, "w") as handle:
            handle.write(message + "\n")
        return 1

    # outline
    width, height = abstract["size"]
    outline = f"{abstract['name']} {abstract['class']}, {width / dbu:.3f} x {height / dbu:.3f} um"
    passed = (abstract["name"] == arguments.design and abstract["class"] == "BLOCK" and abstract["origin"] == (0, 0)
              and die == db.Box(0, 0, width, height))
    figure("outline", outline, f"die {die.width() / dbu:.3f} x {die.height() / dbu:.3f} um", passed)

    # signal pins against the netlist's ports
    signals = {name: pin for name, pin in abstract["pins"].items() if name not in RAILS}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    repeated = sorted(name for name, count in abstract["pin_count"].items()
                      if count > 1 or abstract["pins"][name]["ports"] != 1)
    faults = [f"{kind} {' '.join(names[:3])}" for kind, names in (("missing", missing), ("extra", extra),
                                                                     ("repeated", repeated)) if names]
    text = f"{len(signals)} pins for {len(ports)} ports, " + (", ".join(faults) if faults else "each once")
    figure("signal pins", text, "every port once", not faults)

    # each signal pin on its DEF pin's layer and inside its shape
    off = []
    for name in sorted(set(signals) & set(ports)):
        placed = pins.get(name)
        shapes = signals[name]["shapes"]
        if placed is None or not shapes:
            off.append(name)
            continue
        for layer in layers_of(shapes):
            inside = region_of(box for other, box in placed["shapes"] if other == layer)
            if not (region_of(shape for other, shape in shapes if other == layer) - inside).is_empty():
                off.append(name)
                break
    checked = len(set(signals) & set(ports))
    text = f"{checked - len(off)} of {checked} inside the DEF pin shape"
    if off:
        text += f", off: {' '.join(off[:4])}" + (f" and {len(off) - 4} more" if len(off) > 4 else "")
    figure("pin shapes", text, "every pin inside", not off and checked > 0)

    # direction as the netlist gives it, use as the DEF gives it
    wrong = [name for name in sorted(set(signals) & set(ports))
             if signals[name]["direction"] != ports[name].upper()
             or name not in pins or signals[name]["use"] != pins[name]["use"]]
    text = f"{checked - len(wrong)} of {checked} agree" + (f", not {' '.join(wrong[:4])}" if wrong else "")
    figure("pin direction", text, "netlist direction, DEF use", not wrong and checked > 0)

    # supplies with the DEF's shapes on every layer and every bump feed point of the rail on its straps
    for rail, use in RAILS.items():
        pin = abstract["pins"].get(rail)
        placed = pins.get(rail)
        if pin is None or placed is None:
            figure(f"{rail} pin", "missing from the " + ("abstract" if pin is None else "DEF"), f"USE {use}", False)
            continue
        faults = []
        if pin["use"] != use or pin["direction"] != "INOUT" or abstract["pin_count"][rail] != 1:
            faults.append(f"USE {pin['use']} DIRECTION {pin['direction']}")
        lef_layers = layers_of(pin["shapes"])
        for layer in sorted(set(lef_layers) | set(layers_of(placed["shapes"])), key=lambda name: (len(name), name)):
            lef_region = region_of(shape for other, shape in pin["shapes"] if other == layer)
            def_region = region_of(box for other, box in placed["shapes"] if other == layer)
            if not (lef_region ^ def_region).is_empty():
                faults.append(f"{layer} differs from the DEF")
        straps = region_of(shape for other, shape in pin["shapes"] if other == FEED_LAYER)
        unfed = [point for layer, point in feeds[rail]
                 if layer != FEED_LAYER or not straps.interacting(db.Region(db.Box(point, point).enlarged(1, 1)))]
        if unfed:
            faults.append(f"{len(unfed)} feed points off {FEED_LAYER}, first ({unfed[0][1].x / dbu:.3f}, {unfed[0][1].y / dbu:.3f})")
        text = f"USE {pin['use']}, {len(pin['shapes'])} shapes on {' '.join(lef_layers)}, {len(feeds[rail])} feeds on {FEED_LAYER}"
        figure(f"{rail} pin", text + (", " + ", ".join(faults) if faults else ""), f"USE {use}, DEF shapes", not faults)

    # obstructions and pins over all metal of the layout, the partitions' abstracts included
    for layer in layers:
        cover = region_of(abstract["obs"].get(layer, [])) + region_of(
            shape for pin in abstract["pins"].values() for other, shape in pin["shapes"] if other == layer)
        uncovered = (metal[layer] - cover).merged()
        text = f"{shape_counts[layer]} shapes, {uncovered.area() / dbu / dbu:.4f} um2 uncovered"
        if not uncovered.is_empty():
            text += f" within {extent(uncovered, dbu)}"
        figure(f"cover {layer}", text, "none uncovered", uncovered.is_empty())

    failed = sum(line.endswith("FAIL") for line in results)
    results.append(f"handoff lef: {failed} of {len(results)} figures failed")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(results) + "\n")
    print("\n".join(results))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
