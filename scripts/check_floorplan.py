#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

# the starting utilization of every level; the outline and its aspect are
# the level's settings (die_width, die_height, die_aspect)
MAX_UTILIZATION = 0.48
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYER = "M9"
EDGES = [
    ("tlp_", "west"),
    ("ce_", "east"),
    ("ring_in_", "north"),
    ("ring_out_", "south"),
    ("ahb_", "south"),
    ("scan_", "south"),
    ("core_clk", "south"),
    ("fab_clk", "south"),
    ("core_rst_n", "south"),
    ("fab_rst_n", "south"),
]
ALLOWED_ORIENTS = {"N": "R0", "FN": "MY"}
RAW_SETTINGS = {"sync_first_stage"}


class Failed(Exception):
    pass


def read_settings(paths):
    """The flow's settings, each file overriding the ones before it."""
    settings = {}
    for path in paths:
        read_settings_file(path, settings)
    for name in ["core_utilization_max", "die_width", "die_height", "die_aspect", "queue_band", "payload_band",
                 "queue_stacks", "macro_row_halo", "scan_chain_count", "signal_layers", "top_signal_layer",
                 "top_supply_layer", "ring_station_rows", "sync_first_stage", "channel_max_density",
                 "parser_band"]:
        if name not in settings:
            raise Failed(f"settings: {name} is missing from {', '.join(paths)}")
    return settings


def read_settings_file(path, settings):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                    if match.group(1) not in RAW_SETTINGS:
                        value = value.split()
                settings[match.group(1)] = value


def read_sizes(kit):
    sizes = {}
    files = glob.glob(os.path.join(kit, "lef", "*.lef"))
    if not files:
        raise Failed(f"no LEF files under {kit}")
    for path in files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "units": None, "die": None}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) \d+", text):
                section = text.split()[0]
                statement = ""
            elif text.startswith("END ") and text.split()[1] == section:
                section = None
            elif section in ("COMPONENTS", "PINS", "NETS"):
                statement += " " + text
                if text.endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
    if design["units"] is None or design["die"] is None or not design["components"] or not design["pins"]:
        raise Failed(f"def: {path} lacks units, die area, components or pins")
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if not words or words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][name] = {
            "master": words[2],
            "status": match.group(1) if match else "UNPLACED",
            "x": int(match.group(2)) if match else None,
            "y": int(match.group(3)) if match else None,
            "orient": match.group(4) if match else None,
        }
    elif section == "PINS":
        layers = re.findall(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        design["pins"][name] = {
            "layers": layers,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "net": net.group(1) if net else name,
        }
    elif section == "NETS":
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
            design.setdefault("net_layers", set()).add(layer)


def box(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / units
    y = component["y"] / units
    return (x, y, x + width, y + height)


def area_inside(components, sizes, units, region):
    total = 0.0
    for c in components.values():
        if c["master"].startswith("fakeregfile") or c["master"].startswith("TAPCELL"):
            continue
        x0, y0, x1, y1 = box(c, sizes, units)
        if region[0] <= (x0 + x1) / 2 <= region[2] and region[1] <= (y0 + y1) / 2 <= region[3]:
            total += (x1 - x0) * (y1 - y0)
    return total


def read_floorplan(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
    for name in ["cell_area_um2", "macro_area_um2", "core_width_um", "core_height_um",
                 "die_width_um", "die_height_um"]:
        if name not in figures:
            raise Failed(f"floorplan: {name} is missing from {path}")
    return figures


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6:
                raise Failed(f"chains: line {number} of {path} is not understood")
            chain, position, kind, instance, clock, parity = words
            chains.setdefault(int(chain), []).append((kind, instance.replace("\\", ""), clock))
    return chains


def check(results, name, passed, figure):
    results.append((name, passed, figure))


def run(args):
    settings = read_settings(args.settings)
    sizes = read_sizes(args.kit)
    design = read_def(args.def_file)
    floorplan = read_floorplan(args.floorplan)
    chains = read_chains(args.chains)
    units = design["units"]
    results = []

    # outline and utilization
    core_width = floorplan["core_width_um"]
    core_height = floorplan["core_height_um"]
    die_x0, die_y0, die_x1, die_y1 = (value / units for value in design["die"])
    setting = float(settings["core_utilization_max"])
    start = (floorplan["cell_area_um2"] + floorplan["macro_area_um2"]) / (core_width * core_height)
    check(results, "utilization ceiling setting", setting == MAX_UTILIZATION, f"{setting:.2f}")
    check(results, "starting utilization", start <= MAX_UTILIZATION, f"{100 * start:.1f}%")
    outline = (float(settings["die_width"]), float(settings["die_height"]))
    aspect = float(settings["die_aspect"])
    check(results, "core aspect", abs(core_height / core_width - aspect) <= 0.01 * aspect,
          f"{core_width:.3f} x {core_height:.3f} um, {core_height / core_width:.3f} against {aspect:g}")
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    check(results, f"outline {outline[0]:.3f} x {outline[1]:.3f} um", (round(die_width, 3), round(die_height, 3)) == outline,
          f"{die_width:.3f} x {die_height:.3f} um")
    check(results, "die aspect", abs(die_height / die_width - aspect) <= 0.01 * aspect,
          f"{die_width:.3f} x {die_height:.3f} um, {die_height / die_width:.3f} against {aspect:g}")
    margin_x = (die_width - core_width) / 2
    margin_y = (die_height - core_height) / 2
    core_x0, core_y0 = die_x0 + margin_x, die_y0 + margin_y

    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if unknown:
        raise Failed(f"def: masters without a LEF size: {', '.join(unknown[:5])}")
    unplaced = [name for name, c in components.items() if c["x"] is None]
    check(results, "every cell placed", not unplaced, f"{len(unplaced)} unplaced")
    if unplaced:
        return results
    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values())
    check(results, "utilization as placed", True, f"{100 * placed_area / (core_width * core_height):.1f}%")

    # macros: orientation, bands, centring and keep-outs
    macros = {name: c for name, c in components.items() if c["master"].startswith("fakeregfile")}
    check(results, "macro count", len(macros) == 20, f"{len(macros)}")
    turned = [f"{name} {c['orient']}" for name, c in macros.items() if c["orient"] not in ALLOWED_ORIENTS]
    check(results, "macro orientation R0 or MY", not turned, "; ".join(turned[:3]) or "all R0 or MY")
    loose = [name for name, c in macros.items() if c["status"] not in ("FIXED", "FIRM")]
    check(results, "macros fixed", not loose, f"{len(loose)} not fixed")
    bands = {"fakeregfile_64x64": [float(v) for v in settings["queue_band"]],
             "fakeregfile_128x64": [float(v) for v in settings["payload_band"]]}
    tolerance = 0.02 * core_width
    for master, (low, high) in bands.items():
        group = [box(c, sizes, units) for c in macros.values() if c["master"] == master]
        if not group:
            check(results, f"{master} band", False, "none placed")
            continue
        left = (min(b[0] for b in group) - core_x0) / core_width
        right = (max(b[2] for b in group) - core_x0) / core_width
        inside = left >= low - tolerance / core_width and right <= high + tolerance / core_width
        check(results, f"{master} in band {low}-{high}", inside, f"{left:.3f}-{right:.3f} of the width")
        middle = (min(b[1] for b in group) + max(b[3] for b in group)) / 2 - core_y0
        check(results, f"{master} centred in height", abs(middle - core_height / 2) <= 2.2,
              f"centre at {middle / core_height:.3f} of the height")
    stacks = settings["queue_stacks"]
    for prefix, orient in zip(stacks[0::2], stacks[1::2]):
        members = [c for name, c in macros.items() if name.startswith(prefix + ".") or name.startswith(prefix + "/")]
        wrong = [c for c in members if ALLOWED_ORIENTS.get(c["orient"]) != orient]
        check(results, f"{prefix} stack faces its channel", len(members) == 4 and not wrong,
              f"{len(members)} macros, {len(wrong)} facing away")

    halo = float(settings["macro_row_halo"])
    keep_outs = [box(c, sizes, units) for c in macros.values()]
    intruders = []
    for name, c in components.items():
        if c["master"].startswith("fakeregfile"):
            continue
        x0, y0, x1, y1 = box(c, sizes, units)
        for m in keep_outs:
            if x0 < m[2] + halo - 1e-3 and x1 > m[0] - halo + 1e-3 and y0 < m[3] + halo - 1e-3 and y1 > m[1] - halo + 1e-3:
                intruders.append(name)
                break
    check(results, f"keep-out of {halo} um around macros", not intruders,
          f"{len(intruders)} cells inside" + (f", first {intruders[0]}" if intruders else ""))

    # density in the payload channel and the parser band
    payload = [box(c, sizes, units) for c in macros.values() if c["master"] == "fakeregfile_128x64"]
    if payload:
        stacks = sorted({b[0] for b in payload})
        west_edge = max(b[2] for b in payload if b[0] == stacks[0])
        east_edge = min(b[0] for b in payload if b[0] == stacks[-1])
        channel = (west_edge + halo, min(b[1] for b in payload), east_edge - halo, max(b[3] for b in payload))
        limit = float(settings["channel_max_density"]) / 100
        fill = area_inside(components, sizes, units, channel) / ((channel[2] - channel[0]) * (channel[3] - channel[1]))
        check(results, f"payload channel at most {limit:.0%} full", fill <= limit,
              f"{fill:.0%} of {channel[2] - channel[0]:.2f} x {channel[3] - channel[1]:.2f} um")
    parser = (core_x0, core_y0, core_x0 + float(settings["parser_band"][1]) * core_width, core_y0 + core_height)
    fill = area_inside(components, sizes, units, parser) / ((parser[2] - parser[0]) * (parser[3] - parser[1]))
    check(results, "parser band fill", True, f"{fill:.0%}")

    # pins: sides, ring order and layers
    pins = design["pins"]
    sides = {"west": lambda p: abs(p["x"] / units - die_x0) < 0.5,
             "east": lambda p: abs(p["x"] / units - die_x1) < 0.5,
             "south": lambda p: abs(p["y"] / units - die_y0) < 0.5,
             "north": lambda p: abs(p["y"] / units - die_y1) < 0.5}
    misplaced = []
    signal_pins = {name: p for name, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        edge = next((side for prefix, side in EDGES if name.startswith(prefix)), None)
        if edge is None or pin["x"] is None or not sides[edge](pin):
            misplaced.append(name)
    check(results, "pin sides", not misplaced,
          f"{len(misplaced)} off their edge" + (f", first {misplaced[0]}" if misplaced else ""))
    crooked = []
    for name, pin in signal_pins.items():
        if name.startswith("ring_in_"):
            partner = signal_pins.get("ring_out_" + name[len("ring_in_"):])
            if partner is None or partner["x"] is None or abs(partner["x"] - pin["x"]) > 0.01 * units:
                crooked.append(name)
    check(results, "ring pins straight north to south", not crooked, f"{len(crooked)} not aligned")
    high = [name for name, p in signal_pins.items() if any(layer not in SIGNAL_LAYERS for layer in p["layers"])]
    check(results, "signal pins on M1 to M7", not high, f"{len(high)} above M7")
    supply = [p for p in pins.values() if p["use"] in ("POWER", "GROUND")]
    check(results, "supply pins on M9", bool(supply) and all(set(p["layers"]) == {SUPPLY_PIN_LAYER} for p in supply),
          f"{len(supply)} supply pins")

    # routing layers in the settings and in any routed signal net
    top = settings["top_signal_layer"]
    signal_range = settings["signal_layers"].split("-")
    check(results, "top signal layer setting", top == "M7" and signal_range[-1] == "M7",
          f"{top}, signal layers {settings['signal_layers']}")
    check(results, "supply layer setting", settings["top_supply_layer"] == "M9", settings["top_supply_layer"])
    routed = design.get("net_layers", set())
    above = sorted(layer for layer in routed if layer not in SIGNAL_LAYERS and not layer.startswith("V"))
    check(results, "signal routing on M1 to M7", not above, ", ".join(above) or "no wire above M7")

    # ring stations
    rows = settings["ring_station_rows"]
    for station, share in zip(rows[0::2], rows[1::2]):
        cells = [c for name, c in components.items() if name.startswith(station + ".") or name.startswith(station + "/")]
        if not cells:
            check(results, f"{station} place", False, "no cells")
            continue
        middle = sum(c["y"] / units for c in cells) / len(cells) - core_y0
        check(results, f"{station} at {share} of the height", abs(middle - float(share) * core_height) <= 10.0,
              f"{middle / core_height:.3f} of the height, {len(cells)} cells")

    # scan chains
    count = int(settings["scan_chain_count"])
    check(results, "scan chain count", count == 8 and len(chains) == count, f"{len(chains)} chains")
    lengths = [sum(1 for kind, _, _ in members if kind == "flop") for members in chains.values()]
    balanced = bool(lengths) and max(lengths) - min(lengths) <= max(1, 0.02 * max(lengths))
    check(results, "scan chains balanced", balanced, f"{min(lengths or [0])} to {max(lengths or [0])} flops")
    stitched = [instance for members in chains.values() for kind, instance, _ in members if kind == "flop"]
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    missing = scan_flops - set(stitched)
    check(results, "every scan flop in one chain", not missing and len(stitched) == len(set(stitched)),
          f"{len(stitched)} stitched of {len(scan_flops)}")
    plain = [name for name, c in components.items() if re.match(r"DFF", c["master"])]
    check(results, "no flop without scan", not plain, f"{len(plain)} plain flops")
    first_stage = re.compile(settings["sync_first_stage"])
    bad_ends = []
    unlocked = 0
    for chain, members in chains.items():
        flops = [(instance, clock) for kind, instance, clock in members if kind == "flop"]
        if flops and first_stage.search(flops[-1][0]):
            bad_ends.append(chain)
        for before, after, index in zip(members, members[1:], range(len(members))):
            if before[0] == "flop" and after[0] == "flop" and before[2] != after[2]:
                unlocked += 1
    check(results, "no chain ends on a synchronizer's first stage", not bad_ends, f"chains {bad_ends}" if bad_ends else "none")
    check(results, "lockup latch at every clock change", unlocked == 0, f"{unlocked} changes without one")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, nargs="+", help="settings files, later ones overriding")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--kit", required=True)
    args = parser.parse_args()
    try:
        results = run(args)
    except (Failed, OSError, ValueError, KeyError, ZeroDivisionError) as error:
        print(f"FAIL cannot check: {error}")
        return 1
    failures = 0
    for name, passed, figure in results:
        print(f"{'pass' if passed else 'FAIL'}  {name}: {figure}")
        failures += not passed
    print(f"floorplan check: {len(results) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
