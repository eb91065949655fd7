#!/usr/bin/env python3
"""Layout of one spare island, wired as the flow wires it or with faults"""

import sys

ROLES = [
    ("flop0", "sg13g2_sdfrbpq_1"), ("flop1", "sg13g2_sdfrbpq_1"), ("mux", "sg13g2_mux2_1"),
    ("nand0", "sg13g2_nand2_1"), ("nand1", "sg13g2_nand2_1"), ("nor0", "sg13g2_nor2_1"), ("nor1", "sg13g2_nor2_1"),
    ("aoi", "sg13g2_a21oi_1"), ("oai", "sg13g2_o21ai_1"), ("xor", "sg13g2_xor2_1"),
    ("inv0", "sg13g2_inv_1"), ("inv1", "sg13g2_inv_1"), ("buf", "sg13g2_buf_4"), ("delay", "sg13g2_dlygate4sd3_1"),
    ("diode0", "sg13g2_antennanp"), ("diode1", "sg13g2_antennanp"), ("tiehi", "sg13g2_tiehi"), ("tielo", "sg13g2_tielo"),
]
INPUTS = {
    "mux": ["A0", "A1", "S"], "nand0": ["A", "B"], "nand1": ["A", "B"], "nor0": ["A", "B"], "nor1": ["A", "B"],
    "aoi": ["A1", "A2", "B1"], "oai": ["A1", "A2", "B1"], "xor": ["A", "B"], "inv0": ["A"], "inv1": ["A"],
    "buf": ["A"], "delay": ["A"],
}
HIGH = {"nand0", "nand1", "oai"}


def main():
    faulty = sys.argv[1] == "bad"
    prefix = "spare_00"
    nets = {f"{prefix}_high": [(f"{prefix}_tiehi", "L_HI")], f"{prefix}_low": [(f"{prefix}_tielo", "L_LO")],
            "clk": [("PIN", "clk"), (f"{prefix}_flop0", "CLK"), (f"{prefix}_flop1", "CLK")],
            "core_rst_n": [("reset_bypass", "X"), (f"{prefix}_flop0", "RESET_B"), (f"{prefix}_flop1", "RESET_B")],
            "chain_0": [(f"{prefix}_flop0", "Q"), (f"{prefix}_flop1", "SCD")],
            "chain_1": [(f"{prefix}_flop1", "Q"), ("PIN", "scan_out[0]")],
            "apb_rst_n": [("apb_reset_bypass", "X")]}
    for role, pins in INPUTS.items():
        for pin in pins:
            nets[f"{prefix}_high" if role in HIGH else f"{prefix}_low"].append((f"{prefix}_{role}", pin))
    nets[f"{prefix}_low"] += [(f"{prefix}_flop0", "D"), (f"{prefix}_flop1", "D")]

    # Faults: a gate input on the other tie, a gate output in use, a flip-flop
    # on the APB half's reset and one off the scan chain
    if faulty:
        nets[f"{prefix}_high"].remove((f"{prefix}_nand0", "B"))
        nets[f"{prefix}_low"].append((f"{prefix}_nand0", "B"))
        nets["used"] = [(f"{prefix}_xor", "X"), (f"{prefix}_buf", "A")]
        nets[f"{prefix}_low"].remove((f"{prefix}_buf", "A"))
        nets["core_rst_n"].remove((f"{prefix}_flop1", "RESET_B"))
        nets["apb_rst_n"].append((f"{prefix}_flop1", "RESET_B"))
        nets["chain_1"].remove(("PIN", "scan_out[0]"))

    print("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN spares ;\nUNITS DISTANCE MICRONS 1000 ;")
    print("DIEAREA ( 0 0 ) ( 400000 400000 ) ;")
    for row in range(100):
        orient = "FS" if row % 2 else "N"
        print(f"ROW row_{row} CoreSite 0 {row * 3780} {orient} DO 833 BY 1 STEP 480 0 ;")
    components = [(f"{prefix}_{role}", cell) for role, cell in ROLES]
    components += [("reset_bypass", "sg13g2_mux2_1"), ("apb_reset_bypass", "sg13g2_mux2_1")]
    print(f"COMPONENTS {len(components)} ;")
    for index, (name, cell) in enumerate(components):
        print(f"    - {name} {cell} + PLACED ( {180000 + 20000 * (index % 5)} {189000 + 3780 * (index // 5)} ) N ;")
    print("END COMPONENTS")
    print("PINS 2 ;\n    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;")
    print("    - scan_out[0] + NET chain_1 + DIRECTION OUTPUT + USE SIGNAL ;\nEND PINS")
    print(f"NETS {len(nets)} ;")
    for net, pins in nets.items():
        print(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;")
    print("END NETS\nEND DESIGN")


if __name__ == "__main__":
    main()
