#!/usr/bin/env python3
# =============================================================================
# fragment_area.py : minimum-area markers at black boxes, judged on the merged
#                    layout
# =============================================================================
# The sign-off command checks a top with its partitions as black boxes and
# keeps only part of their metal near the top's shapes. Where it keeps a via's
# cover without the wire it lands on, or a wire without its via, the kit's
# minimum-area rules (M1.d to M5.d) mark the fragment, although in the merged
# layout the fragment is part of a larger polygon. This check takes every
# marker of the run's reports and passes only where each one
#
#   * belongs to a minimum-area rule, whose layer and area it reads from the
#     rule's description in the report and the layer's GDS number from the
#     kit's layer definitions,
#   * lies inside an instance of the black-box cell, and
#   * touches a polygon of the merged layout, on that layer with every
#     partition's shapes in place, whose area meets the rule.
#
# Any other marker, a report that cannot be read or a marker that touches no
# shape fails. Run with the Python that has the klayout module.
#
# Usage: fragment_area.py --gds TOP.gds --top wola_top --blackbox wola_carrier
#                          --layers sg13g2_maximal.drc REPORT.lyrdb [...]
# =============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

AREA_RULE = re.compile(r"^Min\. (\w+) area \(\S+\) = ([0-9.]+)$")


def layer_numbers(path):
    """GDS layer and datatype of each drawing layer in the kit's definitions."""
    numbers = {}
    pattern = re.compile(r'^(\w+)\s*=\s*source\.polygons\("(\d+)/(\d+)"\)')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                numbers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return numbers


def marker_polygons(item):
    """The markers of one report item as polygons in um."""
    shapes = []
    for value in item.each_value():
        if value.is_polygon():
            shapes.append(value.polygon())
        elif value.is_box():
            shapes.append(db.DPolygon(value.box()))
        else:
            return None
    return shapes


def merged_area(layout, top, layer, marker, limit_window_um=400.0):
    """Area in um2 of the merged polygon(s) on layer that touch the marker,
    growing the window until the polygons lie inside it."""
    dbu = layout.dbu
    marker_region = db.Region(marker.to_itype(dbu))
    window = marker.bbox().enlarged(1.0, 1.0)
    while True:
        region = db.Region(top.begin_shapes_rec_touching(layer, window))
        region.merge()
        touching = region.interacting(marker_region)
        if touching.is_empty():
            return None, None
        bbox = touching.bbox().to_dtype(dbu)
        inside = window.contains(bbox.p1) and window.contains(bbox.p2) \
            and bbox.left > window.left and bbox.right < window.right \
            and bbox.bottom > window.bottom and bbox.top < window.top
        if inside or window.width() > limit_window_um:
            # Beyond the window limit the area is a lower bound.
            return touching.area() * dbu * dbu, bbox
        window = bbox.enlarged(1.0, 1.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="merged GDS of the top, partitions inside")
    parser.add_argument("--top", required=True)
    parser.add_argument("--blackbox", required=True, help="cell name of the black box")
    parser.add_argument("--layers", required=True, help="the kit's deck of the extra rules, whose layer definitions are read")
    parser.add_argument("reports", nargs="+", help="the run's .lyrdb reports")
    args = parser.parse_args()

    numbers = layer_numbers(args.layers)
    if not numbers:
        print(f"FAIL fragment area: no layer definitions read from {args.layers}")
        return 2

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    box_cell = layout.cell(args.blackbox)
    if top is None or box_cell is None:
        print(f"FAIL fragment area: {args.gds} holds no cell {args.top} or {args.blackbox}")
        return 2
    outlines = [inst.dbbox() for inst in top.each_inst() if inst.cell_index == box_cell.cell_index()]
    if not outlines:
        print(f"FAIL fragment area: {args.top} places no {args.blackbox}")
        return 2

    misses = []
    judged = []
    for path in args.reports:
        database = rdb.ReportDatabase("")
        try:
            database.load(path)
        except Exception as error:  # a report that cannot be read fails
            print(f"FAIL fragment area: {path} cannot be read ({error})")
            return 2
        descriptions = {}
        for category in database.each_category():
            descriptions[category.rdb_id()] = (category.name(), category.description)
        for item in database.each_item():
            name, description = descriptions.get(item.category_id(), ("?", ""))
            rule = AREA_RULE.match(description.strip())
            if not rule:
                misses.append(f"{path}: marker of {name} ({description}) is not a minimum-area rule")
                continue
            layer_name, limit = rule.group(1), float(rule.group(2))
            if layer_name not in numbers:
                misses.append(f"{path}: {name}: layer {layer_name} is not in the kit's definitions")
                continue
            shapes = marker_polygons(item)
            if not shapes:
                misses.append(f"{path}: {name}: a marker that is not a polygon or box")
                continue
            layer = layout.find_layer(*numbers[layer_name])
            if layer is None:
                misses.append(f"{path}: {name}: {args.gds} has no layer {layer_name}")
                continue
            for marker in shapes:
                place = marker.bbox().center()
                where = f"{name} at ({place.x:.3f}, {place.y:.3f})"
                if not any(outline.contains(marker.bbox().p1) and outline.contains(marker.bbox().p2)
                           for outline in outlines):
                    misses.append(f"{where} lies outside every {args.blackbox}: a marker of the top itself")
                    continue
                area, bbox = merged_area(layout, top, layer, marker)
                if area is None:
                    misses.append(f"{where} touches no {layer_name} shape of the merged layout")
                    continue
                line = (f"{where}: merged {layer_name} polygon {area:.4f} um2 over "
                        f"({bbox.left:.3f}, {bbox.bottom:.3f}) to ({bbox.right:.3f}, {bbox.top:.3f}), "
                        f"rule {limit} um2")
                print(line)
                if area < limit:
                    misses.append(f"{where}: merged polygon {area:.4f} um2 under {limit} um2")
                else:
                    judged.append((area - limit, where, area, limit))

    for miss in misses:
        print(f"FAIL fragment area: {miss}")
    if misses:
        print(f"FAIL fragment area: {len(misses)} misses, {len(judged)} markers met the rule on the merged layout")
        return 1
    if not judged:
        print("PASS fragment area: the reports hold no marker")
        return 0
    worst = min(judged)
    print(f"PASS fragment area: {len(judged)} minimum-area markers lie inside {args.blackbox} instances, and "
          f"each is part of a merged polygon that meets its rule; closest {worst[1]}, "
          f"{worst[2]:.4f} um2 of {worst[3]} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
