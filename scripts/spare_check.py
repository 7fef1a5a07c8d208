#!/usr/bin/env python3
"""Hold a DEF's spare cells to their plan.

Every planned spare must stand in the DEF with its planned master, place,
orientation and a fixed status, and no other instance may carry the spare
prefix. Each gate input and each flop's data, scan-in and scan-enable pin
must be on its cluster's tie-low net, and each flop's clock pin on a clock
net. The clusters are counted by region against the plan, and the routed
(Manhattan) reach from every free site of the floorplan's rows (outside
macros and their halos, as the plan counts them; the halos are taken away
before routing, so the checked DEF's own rows would count them too) to
the nearest cell of each type must be within the settings' reach.

With --used (the map of a metal-only ECO), the spares that the ECO uses
keep their masters and places but are held to the map's nets instead of
the ties, and are listed apart; the reach of the spares left is reported
against the base's limit without failing on it.
"""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402
import spares  # noqa: E402

PREFIX = "spare_"


def read_plan(path):
    """Clusters of a plan file: {name: (kind, region, [(label, type, master, x, y, orientation)])}."""
    text = Path(path).read_text()
    clusters = {}
    for name, kind, region, body in re.findall(r"^\s*\{(c\d+) (\w+) (\w+) \{(.*)\}\}\s*$", text, re.M):
        cells = []
        for label, kind_, master, x, y, orientation in re.findall(
                r"\{(\S+) (\S+) (\S+) (-?\d+) (-?\d+) (\S+)\}", body):
            cells.append((label, kind_, master, int(x), int(y), orientation))
        clusters[name] = (kind, region, cells)
    if not clusters:
        raise ValueError(f"{path}: no clusters")
    return clusters


def read_used(path):
    """Spares of an ECO map: {spare: (cell, function, {pin: net})}."""
    used = {}
    for cell, function, spare, pins in re.findall(
            r"^\s*\{(\S+) (\S+) (spare_\S+) [-0-9.]+ \{(.*)\}\}\s*$", Path(path).read_text(), re.M):
        used[spare] = (cell, function, dict(re.findall(r"\{(\S+) (\S+)\}", pins)))
    if not used:
        raise ValueError(f"{path}: no spare is used")
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--floor", required=True, help="floorplan DEF that the plan was made from")
    parser.add_argument("--settings", required=True,
                        help="spare settings; a file of the same name in a settings folder is read after it")
    parser.add_argument("--settings-folders", default=os.environ.get("FLOW_SETTINGS", ""),
                        help="folders of settings read after flow/settings, as FLOW_SETTINGS gives them")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--used", help="map of an ECO whose cells are spares of this layout")
    args = parser.parse_args()
    used = read_used(args.used) if args.used else {}

    try:
        folders = layout_db.settings_folders(args.settings_folders)
        shape = layout_db.outline_of(layout_db.read_flow_settings(["floorplan"], folders))
        name = Path(args.settings).name
        settings = layout_db.read_settings([args.settings] + [folder / name for folder in folders
                                                              if (folder / name).is_file()])
        limit = float(settings["spare_reach"])
        plan = read_plan(args.plan)
        masters = layout_db.read_lef(layout_db.kit_lefs(args.platform))
        layout = layout_db.read_def(args.def_file)
        rows = spares.Rows(args.floor, layout_db.read_def(args.floor), masters, shape)
    except ValueError as error:
        raise SystemExit(f"spare check: {error}")
    units = rows.units
    failures = 0

    def fail(text):
        nonlocal failures
        failures += 1
        if failures <= 30:
            print(f"FAIL {text}")

    # MASTERS AND PLACES
    planned = {}
    for name, (_kind, _region, cells) in plan.items():
        for label, kind, master, x, y, orientation in cells:
            planned[f"{PREFIX}{name}_{label}"] = (name, kind, master, x, y, orientation)
    found = {name: component for name, component in layout.components.items() if name.startswith(PREFIX)}
    for name in sorted(set(found) - set(planned)):
        fail(f"{name} is not in the plan")
    present = Counter()
    for name, (cluster, _kind, master, x, y, orientation) in sorted(planned.items()):
        component = found.get(name)
        if component is None:
            fail(f"{name} is missing")
            continue
        present[cluster] += 1
        if component.master != master:
            fail(f"{name} is {component.master}, planned {master}")
        if (round(component.x * units), round(component.y * units)) != (x, y) or component.orientation != orientation:
            fail(f"{name} stands at ({component.x:.3f}, {component.y:.3f}) {component.orientation}, "
                 f"planned ({x / units:.3f}, {y / units:.3f}) {orientation}")
        if component.status != "FIXED":
            fail(f"{name} is {component.status or 'unplaced'}, not FIXED")
    print(f"spares: {len(found)} found, {len(planned)} planned")

    # CONNECTIONS
    net_of = {}
    for net in layout.nets.values():
        for instance, pin in net.connections:
            net_of[(instance, pin)] = net.name
    clock_nets = Counter()
    for name in sorted(set(used) - set(planned)):
        fail(f"the map uses {name}, which is not in the plan")
    for name, (cell, function, pins) in sorted(used.items()):
        if name not in found:
            continue
        for pin, net in sorted(pins.items()):
            if net_of.get((name, pin)) != net.replace("[", "\\[").replace("]", "\\]") and net_of.get((name, pin)) != net:
                fail(f"used {name}/{pin} is on {net_of.get((name, pin)) or 'no net'}, the map says {net}")
        text = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
        print(f"used {name} ({found[name].master}) for {cell} ({function}): {text}")
    for name, (cluster, kind, master, _x, _y, _o) in planned.items():
        if name not in found:
            continue
        if name in used:
            if kind == "SDFH":
                net = net_of.get((name, "CLK"))
                if net is None or net.startswith(PREFIX):
                    fail(f"used {name}/CLK is on {net or 'no net'}, not a clock net")
                else:
                    clock_nets[net] += 1
            continue
        tie = f"{PREFIX}{cluster}_lo"
        for pin, direction in masters[master].directions.items():
            net = net_of.get((name, pin))
            if direction != "INPUT":
                continue
            if pin == "CLK":
                if net is None or net.startswith(PREFIX):
                    fail(f"{name}/{pin} is on {net or 'no net'}, not a clock net")
                else:
                    clock_nets[net] += 1
            elif net != tie:
                fail(f"{name}/{pin} is on {net or 'no net'}, not {tie}")
        if kind.startswith("TIELO") and net_of.get((name, "L")) != tie:
            fail(f"{name}/L does not drive {tie}")
    for net, count in sorted(clock_nets.items()):
        print(f"spare flops on {net}: {count}")

    # COUNT BY REGION
    planned_regions = Counter(region for _kind, region, _cells in plan.values())
    whole = {name for name, (_k, _r, cells) in plan.items() if present[name] == len(cells)}
    found_regions = Counter(plan[name][1] for name in whole)
    for region in sorted(planned_regions):
        text = f"region {region}: {found_regions[region]} clusters, planned {planned_regions[region]}"
        if found_regions[region] != planned_regions[region]:
            fail(text)
        else:
            print(text)

    # REACH
    site_x, site_y = rows.free_sites()
    types = sorted({kind for _cluster, kind, _m, _x, _y, _o in planned.values()})
    for kind in types:
        cells = []
        for name, component in found.items():
            if name in planned and planned[name][1] == kind and name not in used:
                width = masters[component.master].width
                cells.append((component.x + width / 2, component.y + rows.row_height / units / 2))
        distance, where, _ = spares.reach(site_x, site_y, cells)
        text = f"reach {kind}: {distance:.3f} um (limit {limit:.3f}), {len(cells)} cells"
        if where is not None:
            text += f", worst at ({where[0]:.2f}, {where[1]:.2f})"
        if used:
            left = sum(1 for name in used if name in planned and planned[name][1] == kind)
            note = "over the base's limit" if distance > limit else "within the base's limit"
            print(f"{text}, {left} used by the ECO, {note}")
        elif distance > limit:
            fail(text)
        else:
            print(text)

    if failures:
        print(f"spare check: {failures} failures")
        return 1
    if used:
        print(f"spare check: pass, {len(used)} spares used by the ECO")
        return 0
    print("spare check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
