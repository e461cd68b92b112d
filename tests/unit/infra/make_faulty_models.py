#!/usr/bin/env python3
import os
import sys

SRAM_MODELS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

# The fault sits in the instance named by +memory_fault=<hierarchical path>, word 77, bit 5.
SELECTOR = """
bit fault_here;
string fault_path;
initial begin
    fault_here = 1'b0;
    if ($value$plusargs("memory_fault=%s", fault_path)) fault_here = ($sformatf("%m") == fault_path);
end
"""


def patch(text, anchor, old, new):
    if anchor not in text or old not in text:
        sys.exit(f"model text not found: {old.strip()}")
    text = text.replace(anchor, anchor + SELECTOR, 1)
    return text.replace(old, new, 1)


def main():
    output_folder = sys.argv[1]
    os.makedirs(output_folder, exist_ok=True)

    # Single port: a cell stuck at 1
    with open(os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")) as source:
        text = source.read()
    text = patch(
        text,
        "reg [P_DATA_WIDTH-1:0]    dr_r;\n",
        "memory[ADDR_MUX] <= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);",
        "memory[ADDR_MUX] <= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX)"
        " | ((fault_here && ADDR_MUX == 77) ? 32'h20 : 32'h0);",
    )
    with open(os.path.join(output_folder, "faulty_1p_behavioral.v"), "w") as target:
        target.write(text)

    # Two port: port B read path stuck at 1, port A intact
    with open(os.path.join(SRAM_MODELS, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")) as source:
        text = source.read()
    text = patch(
        text,
        "reg [P_DATA_WIDTH-1:0] dr_b_r;\n",
        "dr_b_r<=mem_arr[B_ADDR_MUX];",
        "dr_b_r<=mem_arr[B_ADDR_MUX] | ((fault_here && B_ADDR_MUX == 77) ? 32'h20 : 32'h0);",
    )
    with open(os.path.join(output_folder, "faulty_2p_behavioral.v"), "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
