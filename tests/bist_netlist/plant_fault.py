#!/usr/bin/env python3
# =============================================================================
# plant_fault.py : SRAM models with a stuck read data bit
# =============================================================================
"""Writes copies of the kit's behavioural SRAM cores with a planted fault.

Prints the paths of the copies. Exit 2 when a model can't be read or edited.
"""

import argparse
import re
import sys
from pathlib import Path

# Kit core model and the number of read ports it has
CORES = {
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v": 1,
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v": 2,
}

# Each copy ORs a mask into its read data outputs. The mask is zero except in
# the one instance whose path holds both +fault_carrier and +fault_memory.
READ_OUTPUT = re.compile(r"^assign\s+([AB])_DOUT\s*=\s*(\w+)\s*;", re.MULTILINE)

FAULT_DECLARATIONS = """\
// Planted fault: one read data bit stuck at 1 in the instance named by the
// plusargs, for the memory BIST check only.
reg [P_DATA_WIDTH-1:0] fault_mask;

function automatic bit fault_path_has(input string text, input string word);
  for (int index = 0; index + word.len() <= text.len(); index++)
    if (text.substr(index, index + word.len() - 1) == word)
      return 1'b1;
  return 1'b0;
endfunction

initial begin
  string carrier;
  string memory;
  string path;
  int    bit_index;
  fault_mask = '0;
  path       = $sformatf("%m");
  if ($value$plusargs("fault_carrier=%s", carrier) && $value$plusargs("fault_memory=%s", memory)
      && $value$plusargs("fault_bit=%d", bit_index)
      && fault_path_has(path, carrier) && fault_path_has(path, memory)) begin
    fault_mask[bit_index] = 1'b1;
    $display("FAULT planted: read data bit %0d stuck at 1 in %s", bit_index, path);
  end
end

"""


def plant(source, target, ports):
    text = source.read_text()
    outputs = READ_OUTPUT.findall(text)
    if len(outputs) != ports:
        raise ValueError(f"{source.name}: expected {ports} read data assignments, found {len(outputs)}")

    first = True

    def replace(match):
        nonlocal first
        line = f"assign {match.group(1)}_DOUT = {match.group(2)} | fault_mask;"
        if first:
            first = False
            return FAULT_DECLARATIONS + line
        return line

    target.write_text(READ_OUTPUT.sub(replace, text))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sram-models", required=True, type=Path, help="kit's SRAM Verilog folder")
    parser.add_argument("--out", required=True, type=Path, help="folder for the copies")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    try:
        for name, ports in CORES.items():
            plant(args.sram_models / name, args.out / (Path(name).stem + ".sv"), ports)
    except (OSError, ValueError) as error:
        print(f"can't plant the fault: {error}", file=sys.stderr)
        return 2
    for name in CORES:
        print(args.out / (Path(name).stem + ".sv"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
