#!/usr/bin/env python3
# =============================================================================
# make_bad_def.py : placed partition with planted floorplan faults
# =============================================================================
"""Writes bad.def and config.mk beside this script, a small partition DEF in
which every target of the floorplan check is broken once. The check must fail
on it and name each group.

  make_bad_def.py               write both files
  make_bad_def.py --check DEF   the committed DEF is what this script writes
  make_bad_def.py --expect LOG  the check's log fails every planted group
"""

import argparse
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
UNITS = 1000

# Groups that the check must report as failed
PLANTED = ["layers", "macros", "orientation", "keep-outs", "utilization", "pins", "supplies", "chains"]

DIE = (0.0, 0.0, 1157.0, 771.0)
ROW_Y = (17.64, 749.70)
ROW_SITES = 2338


def dbu(value):
    return int(round(value * UNITS))


def components():
    # name, master, status, x, y, orientation
    items = [
        # MX as planned
        ("u_input_buffer", "RM_IHPSG13_2P_256x32_c2_bm_bist", "FIXED", 20.0, 20.0, "FS"),
        # rotated, and only PLACED
        ("u_tail_buffer", "RM_IHPSG13_1P_256x32_c2_bm_bist", "PLACED", 900.0, 20.0, "E"),
        # R0 above the input buffer, with a 20 um channel, overlapping nothing
        ("u_ramp_table", "RM_IHPSG13_1P_256x16_c2_bm_bist", "FIXED", 20.0, 176.97, "N"),
        # a cell inside the input buffer's keep-out
        ("u_keep_out_cell", "sg13g2_buf_1", "PLACED", 100.0, 160.0, "N"),
        # a cell whose supply pins are left open
        ("u_loose_supply", "sg13g2_buf_1", "PLACED", 600.0, 600.0, "N"),
    ]
    # four scan flops: chain 0 whole, chain 1 through a buffer, chain 2 cut, one flop on no chain
    for index in range(5):
        items.append((f"scan_flop_{index}", "sg13g2_sdfrbpq_1", "PLACED", 500.0 + 20.0 * index, 400.0, "N"))
    items.append(("u_chain_buffer", "sg13g2_buf_1", "PLACED", 560.0, 420.0, "N"))
    return items


def pins():
    # name, direction, x, y on the die edge
    north = DIE[3]
    return [
        ("clk", "INPUT", 560.0, north),
        ("in_valid", "INPUT", 1100.0, north),
        ("out_active", "OUTPUT", 40.0, north),
        ("cfg_ack", "OUTPUT", 600.0, DIE[1]),
        ("scan_in[0]", "INPUT", 500.0, north),
        ("scan_in[1]", "INPUT", 510.0, north),
        ("scan_in[2]", "INPUT", 520.0, north),
        ("scan_in[3]", "INPUT", 530.0, north),
        ("scan_out[0]", "OUTPUT", 700.0, north),
        ("scan_out[1]", "OUTPUT", 710.0, north),
        ("scan_out[2]", "OUTPUT", 720.0, north),
        ("scan_out[3]", "OUTPUT", 730.0, north),
    ]


def nets():
    return [
        ("scan_in[0]", [("PIN", "scan_in[0]"), ("scan_flop_0", "SCD")]),
        ("chain_0", [("scan_flop_0", "Q"), ("PIN", "scan_out[0]")]),
        ("scan_in[1]", [("PIN", "scan_in[1]"), ("scan_flop_1", "SCD")]),
        ("chain_1a", [("scan_flop_1", "Q"), ("u_chain_buffer", "A")]),
        ("chain_1b", [("u_chain_buffer", "X"), ("scan_flop_2", "SCD")]),
        ("chain_1c", [("scan_flop_2", "Q"), ("PIN", "scan_out[1]")]),
        ("scan_in[2]", [("PIN", "scan_in[2]"), ("scan_flop_3", "SCD")]),
        ("chain_2", [("scan_flop_3", "Q")]),
        ("scan_in[3]", [("PIN", "scan_in[3]")]),
        ("scan_out[2]", [("PIN", "scan_out[2]")]),
        ("scan_out[3]", [("PIN", "scan_out[3]")]),
    ]


def write_def():
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN wola_carrier ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( {dbu(DIE[0])} {dbu(DIE[1])} ) ( {dbu(DIE[2])} {dbu(DIE[3])} ) ;",
    ]
    for index, y in enumerate(ROW_Y):
        lines.append(f"ROW ROW_{index} CoreSite {dbu(17.28)} {dbu(y)} N DO {ROW_SITES} BY 1 STEP 480 0 ;")

    items = components()
    lines.append(f"COMPONENTS {len(items)} ;")
    for name, master, status, x, y, orient in items:
        lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines.append("END COMPONENTS")

    port_list = pins()
    lines.append(f"PINS {len(port_list) + 2} ;")
    for name, direction, x, y in port_list:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER TopMetal2 ( -500 -500 ) ( 500 500 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER")
    lines.append(f"      + PORT + LAYER TopMetal1 ( -5000 -300000 ) ( 5000 300000 ) + FIXED ( {dbu(300.0)} {dbu(385.0)} ) N ;")
    lines.append("END PINS")

    # VSS has no block pin, and the loose cell joins neither rail
    supplied = [name for name, *_ in items if name != "u_loose_supply"]
    sram_pins = {"RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"}
    masters = {name: master for name, master, *_ in items}
    lines.append("SPECIALNETS 2 ;")
    for net in ("VDD", "VSS"):
        members = ["( PIN VDD )"] if net == "VDD" else []
        for name in supplied:
            if masters[name] in sram_pins:
                members += [f"( {name} {net}! )"] + ([f"( {name} VDDARRAY! )"] if net == "VDD" else [])
            else:
                members.append(f"( {name} {net} )")
        use = "POWER" if net == "VDD" else "GROUND"
        lines.append(f"    - {net} {' '.join(members)} + USE {use} ;")
    lines.append("END SPECIALNETS")

    net_list = nets()
    lines.append(f"NETS {len(net_list)} ;")
    for name, members in net_list:
        lines.append(f"    - {name} {' '.join(f'( {instance} {pin} )' for instance, pin in members)} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(["# generated by tests/cases/floorplan_bad/make_bad_def.py", *lines]) + "\n"


CONFIG = """# generated by tests/cases/floorplan_bad/make_bad_def.py
export DESIGN_NAME       = wola_carrier
export MAX_ROUTING_LAYER = TopMetal1
export MACRO_PLACE_HALO  = 10 10
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check", metavar="DEF")
    parser.add_argument("--expect", metavar="LOG")
    arguments = parser.parse_args()

    if arguments.check:
        if Path(arguments.check).read_text() != write_def():
            print(f"{arguments.check} differs from what make_bad_def.py writes")
            return 1
        return 0

    if arguments.expect:
        log = Path(arguments.expect).read_text().splitlines()
        failed = {line.split()[1] for line in log if line.startswith("FAIL")}
        missing = [group for group in PLANTED if group not in failed]
        if missing or not any(line.startswith("FLOORPLAN FAIL") for line in log):
            print(f"the floorplan check missed planted faults: {' '.join(missing) or 'no FLOORPLAN FAIL line'}")
            return 1
        print(f"the floorplan check failed every planted group: {' '.join(PLANTED)}")
        return 0

    (HERE / "bad.def").write_text(write_def())
    (HERE / "config.mk").write_text(CONFIG)
    return 0


if __name__ == "__main__":
    sys.exit(main())
