#!/usr/bin/env python3
"""Write fundao_caf.def: a host spare cluster that breaks each host spare rule once."""

import os

ROW = 270
CLUSTER = [("flop0", "SDFHx1_ASAP7_75t_R", 1350), ("flop1", "SDFHx1_ASAP7_75t_R", 1350),
           ("flop2", "SDFHx1_ASAP7_75t_R", 1350), ("tielo", "TIELOx1_ASAP7_75t_L", 162),
           ("tiehi", "TIEHIx1_ASAP7_75t_L", 162), ("inv0", "INVx2_ASAP7_75t_L", 216),
           ("inv1", "INVx2_ASAP7_75t_L", 216)]
GATES = [("nand2", "NAND2x1_ASAP7_75t_L", 324), ("nor2", "NOR2x1_ASAP7_75t_L", 324),
         ("and2", "AND2x2_ASAP7_75t_L", 324), ("or2", "OR2x2_ASAP7_75t_L", 324),
         ("aoi21", "AOI21x1_ASAP7_75t_L", 432), ("oai21", "OAI21x1_ASAP7_75t_L", 432),
         ("ao22", "AO22x1_ASAP7_75t_L", 486), ("xor2", "XOR2x2_ASAP7_75t_L", 594),
         ("buf2", "BUFx2_ASAP7_75t_L", 270), ("buf4", "BUFx4_ASAP7_75t_L", 378)]

# Chain 19 in shift order. flop1 is on the core clock, flop0 is on the host clock but ahead of the
# lockup latch, and flop2 is behind a clock gate on the host clock; flop3 is missing, and the
# cluster stands 60 um east of the register port's host flops.
CHAIN = ["spare_host_flop1", "spare_host_flop0", "u_core0", "scan_lockup", "u_regs_a",
         "spare_host_flop2", "u_regs_b", "u_regs_c"]


def main():
    components = []
    for cells, y, orient in ((CLUSTER, 100440, "N"), (GATES, 100440 + ROW, "FS")):
        x = 260010
        for suffix, master, width in cells:
            components.append(f"- spare_host_{suffix} {master} + FIXED ( {x} {y} ) {orient} ;")
            x += width
    for name, master, x in (("u_regs_a", "SDFHx1_ASAP7_75t_R", 199990),
                            ("u_regs_b", "SDFHx1_ASAP7_75t_R", 201340),
                            ("u_regs_c", "SDFHx1_ASAP7_75t_R", 202690),
                            ("u_core0", "SDFHx1_ASAP7_75t_R", 150010),
                            ("scan_lockup", "DLLx1_ASAP7_75t_R", 151360),
                            ("u_gate", "ICGx1_ASAP7_75t_R", 204040)):
        components.append(f"- {name} {master} + PLACED ( {x} 100440 ) N ;")

    nets = [
        "- host_clk ( PIN host_clk ) ( u_gate CLK ) ( u_regs_a CLK ) ( u_regs_b CLK ) "
        "( u_regs_c CLK ) ( spare_host_flop0 CLK ) ;",
        "- host_gclk ( u_gate GCLK ) ( spare_host_flop2 CLK ) ;",
        "- core_clk ( PIN core_clk ) ( spare_host_flop1 CLK ) ( u_core0 CLK ) ( scan_lockup CLK ) ;",
    ]
    previous = "( PIN scan_in[19] )"
    for index, name in enumerate(CHAIN):
        pin = "D" if name == "scan_lockup" else "SI"
        output = "Q" if name == "scan_lockup" else "QN"
        nets.append(f"- chain_{index} {previous} ( {name} {pin} ) ;")
        previous = f"( {name} {output} )"
    nets.append(f"- chain_{len(CHAIN)} {previous} ( PIN scan_out[19] ) ;")

    pins = []
    for name, direction, x in (("host_clk", "INPUT", 203460), ("core_clk", "INPUT", 204228),
                               ("scan_in[19]", "INPUT", 205188), ("scan_out[19]", "OUTPUT", 205380)):
        net = {"scan_in[19]": "chain_0", "scan_out[19]": f"chain_{len(CHAIN)}"}.get(name, name)
        pins.append(f"- {name} + NET {net} + DIRECTION {direction} + USE SIGNAL\n"
                    f"  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( {x} 0 ) N ;")

    lines = ["# Written by make_def.py in this folder.", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;',
             'BUSBITCHARS "[]" ;', "DESIGN fundao_caf ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 408628 209250 ) ;"]
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    lines += [f"PINS {len(pins)} ;"] + pins + ["END PINS"]
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "fundao_caf.def")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
