#!/usr/bin/env python3
# Small channel with spare flops for the hand-off SDC check's negative run

import os
import sys

out = sys.argv[1]
groups = 4
used = 1
os.makedirs(out, exist_ok=True)

# Map of the spares and a mapping table that uses the first group's flop
with open(os.path.join(out, "spares.txt"), "w") as handle:
    handle.write("# instance master x_um y_um orient group\n")
    for group in range(groups):
        handle.write(f"spare_g{group:02d}_flop sg13g2_sdfrbpq_1 {100 + 20 * group:.2f} 100.00 N g{group:02d}\n")
        handle.write(f"spare_g{group:02d}_tielo sg13g2_tielo {104 + 20 * group:.2f} 100.00 N g{group:02d}\n")
with open(os.path.join(out, "map.txt"), "w") as handle:
    for group in range(used):
        handle.write(f"spare_g{group:02d}_flop D q\n")
        handle.write(f"spare_g{group:02d}_flop CLK leaf:clk\n")


def netlist(name, unclocked):
    """One functional flop, the used spare flops on clk and the others with their clock pins tied low."""
    lines = ["module venc (clk, rst_n, d, q);",
             "  input clk, rst_n, d;",
             "  output q;",
             "  sg13g2_sdfrbpq_1 data_reg (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0), .Q(q));"]
    for group in range(groups):
        flop = f"spare_g{group:02d}_flop"
        low = f"spare_g{group:02d}_lo"
        lines.append(f"  wire {low};")
        lines.append(f"  sg13g2_tielo spare_g{group:02d}_tielo (.L_LO({low}));")
        if group < groups - unclocked:
            lines.append(f"  sg13g2_sdfrbpq_1 {flop} (.CLK(clk), .D(q), .RESET_B(rst_n), .SCD({low}), .SCE({low}),"
                         " .Q());")
        else:
            lines.append(f"  sg13g2_sdfrbpq_1 {flop} (.CLK({low}), .D({low}), .RESET_B({low}), .SCD({low}),"
                         f" .SCE({low}), .Q());")
    lines.append("endmodule")
    with open(os.path.join(out, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# The spare flops that the table leaves unused, and one more
netlist("venc.v", groups - used)
netlist("venc_one_more.v", groups - used + 1)

# Constraints of every port, and a copy that names a pin the netlist lacks
constraints = ["create_clock -name core -period 8.695 [get_ports clk]",
               "set_input_delay 3.5 -clock core [get_ports {rst_n d}]",
               "set_output_delay 4.3 -clock core [get_ports q]"]
with open(os.path.join(out, "venc.sdc"), "w") as handle:
    handle.write("\n".join(constraints) + "\n")
with open(os.path.join(out, "venc_missing_pin.sdc"), "w") as handle:
    handle.write("\n".join(constraints + ["set_false_path -to [get_pins data_reg_renamed/D]"]) + "\n")

print(f"{groups} spare flops, {used} used by the table, {groups - used} unclocked in venc.v and "
      f"{groups - used + 1} in venc_one_more.v, in {out}")
