#!/usr/bin/env python3
import argparse
import pathlib

# A memory whose pins come from two register stages, with a synchronized
# reset level and a scan flop whose scan input is an asynchronously reset flop
BASE = r"""module sram_pin_case (clk, rst_n, d_in);
  input clk;
  input rst_n;
  input d_in;
  wire one;
  wire zero;
  wire meta;
  wire pin_rst_n;
  wire req;
  wire req_n;
  wire en_d;
  wire en;
  wire en_n;
  wire addr;
  wire shifted;
  wire [31:0] dout;
  sg13g2_tiehi \u_tie.hi  (.L_HI(one));
  sg13g2_tielo \u_tie.lo  (.L_LO(zero));
  sg13g2_dfrbpq_1 \u_pin_rst.meta  (.Q(meta), .CLK(clk), .D(rst_n), .RESET_B(one));
  sg13g2_dfrbpq_1 \u_pin_rst.sync  (.Q(pin_rst_n), .CLK(clk), .D(meta), .RESET_B(@SYNC_RESET@));
  sg13g2_dfrbpq_1 \u_source.req  (.Q(req), .CLK(clk), .D(d_in), .RESET_B(@SOURCE_RESET@));
  sg13g2_dfrbpq_1 \u_scan.last  (.Q(shifted), .CLK(clk), .D(d_in), .RESET_B(rst_n));
  @AND@ \u_wrap.en_logic  (.X(en_d), .A(req), .B(pin_rst_n));
  sg13g2_inv_1 \u_wrap.req_inv  (.Y(req_n), .A(req));
  sg13g2_dfrbpq_1 \u_wrap.en_q  (.Q(en), .CLK(clk), .D(en_d), .RESET_B(@PIN_RESET@));
  sg13g2_sdfrbpq_1 \u_wrap.addr_q  (.Q(addr), .CLK(clk), .D(req_n), .SCD(shifted), .SCE(zero), .RESET_B(one));
  sg13g2_inv_1 \u_wrap.en_inv  (.Y(en_n), .A(en));
  RM_IHPSG13_1P_256x32_c2_bm_bist \@WRAPPER@.u_mem  (
    .A_CLK(clk),
    .A_MEN(@MEN@),
    .A_WEN(en),
    .A_REN(en_n),
    .A_ADDR({8{addr}}),
    .A_DIN({32{addr}}),
    .A_BM({32{one}}),
    .A_DLY(one),
    .A_DOUT(dout),
    .A_BIST_CLK(zero),
    .A_BIST_EN(@BIST_EN@),
    .A_BIST_MEN(zero),
    .A_BIST_WEN(zero),
    .A_BIST_REN(zero),
    .A_BIST_ADDR({8{zero}}),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM({32{1'b0}})
  );
endmodule
"""

CLEAN = {
    "SYNC_RESET": "one",
    "SOURCE_RESET": "one",
    "PIN_RESET": "1'b1",
    "AND": "sg13g2_and2_1",
    "WRAPPER": "u_store",
    "MEN": "en",
    "BIST_EN": "zero",
}

# name, changes, exit status, line that the check must print
CASES = [
    ("clean", {}, 0, "SRAM PIN CHECK PASS"),
    ("pin_register", {"PIN_RESET": "rst_n"}, 1, "FAIL stage 1 u_wrap.en_q "),
    ("source_register", {"SOURCE_RESET": "rst_n"}, 1, "FAIL stage 2 u_source.req "),
    ("reset_level", {"SYNC_RESET": "rst_n"}, 1, "FAIL stage 2 u_pin_rst.sync "),
    ("no_macro", {"WRAPPER": "u_other"}, 2, "ERROR 0 memory instances named u_store.u_mem"),
    ("unknown_cell", {"AND": "sg13g2_and9_1"}, 2, "ERROR netlist: unknown cell"),
    ("undriven_pin", {"MEN": "floating"}, 2, "ERROR net floating has no driver"),
    ("bist_untied", {"BIST_EN": "en"}, 2, "ERROR u_store.u_mem.A_BIST_EN is not tied off"),
]

parser = argparse.ArgumentParser(description="Write the memory-pin check's cases and the list of expected results.")
parser.add_argument("folder")
options = parser.parse_args()

folder = pathlib.Path(options.folder)
folder.mkdir(parents=True, exist_ok=True)
with open(folder / "cases.txt", "w") as listing:
    for name, changes, status, expected in CASES:
        text = BASE
        for key, value in {**CLEAN, **changes}.items():
            text = text.replace(f"@{key}@", value)
        (folder / f"{name}.v").write_text(text)
        listing.write(f"{name}\t{status}\t{expected}\n")
