#!/usr/bin/env python3
# =============================================================================
# bad_fragments.py : planted input on which fragment_area.py must fail
# =============================================================================
# Writes a small layout and a report of markers beside it. The layout's top
# cell places one black box (cell bad_box, outline 0..50 um on the boundary
# layer 189/4) holding a lone Metal3 via cover and a wire with a via cover on
# its end, and has a lone Metal3 square of its own outside the box. The report
# marks four spots:
#
#   M3.d on the lone cover in the box      area 0.061 um2: must fail
#   M3.d on the wire's cover in the box    merged 1.0 um2 or more: passes
#   M3.d on the square outside the box     a marker of the top: must fail
#   M3.b on the wire                       not an area rule: must fail
#
# so fragment_area.py must end with exit 1 and three misses.
#
# Usage: bad_fragments.py OUT.gds OUT.lyrdb
# =============================================================================

import sys

import klayout.db as db
import klayout.rdb as rdb


def main():
    gds_path, report_path = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    metal3 = layout.layer(30, 0)
    boundary = layout.layer(189, 4)

    box = layout.create_cell("bad_box")
    box.shapes(boundary).insert(db.DBox(0, 0, 50, 50))
    lone = db.DBox(10.0, 10.0, 10.29, 10.21)
    box.shapes(metal3).insert(lone)
    wire = db.DBox(20.0, 20.0, 25.0, 20.2)
    cover = db.DBox(24.855, 19.995, 25.145, 20.205)
    box.shapes(metal3).insert(wire)
    box.shapes(metal3).insert(cover)

    top = layout.create_cell("bad_top")
    top.insert(db.DCellInstArray(box.cell_index(), db.DTrans(0, 0)))
    outside = db.DBox(60.0, 60.0, 60.29, 60.21)
    top.shapes(metal3).insert(outside)
    layout.write(gds_path)

    report = rdb.ReportDatabase("planted fragments")
    report.top_cell_name = "bad_top"
    cell = report.create_cell("bad_top")
    area_rule = report.create_category("M3.d")
    area_rule.description = "Min. Metal3 area (\u00b5m\u00b2) = 0.144"
    width_rule = report.create_category("M3.b")
    width_rule.description = "Min. Metal3 space = 0.21"
    for category, shape in ((area_rule, lone), (area_rule, cover), (area_rule, outside), (width_rule, wire)):
        item = report.create_item(cell.rdb_id(), category.rdb_id())
        item.add_value(db.DPolygon(shape))
    report.save(report_path)


if __name__ == "__main__":
    main()
