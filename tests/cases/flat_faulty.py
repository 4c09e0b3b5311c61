#!/usr/bin/env python3
# Faulty flat case for the figure scripts
import sys
from pathlib import Path

FILES = {
    'fdb_slice/layout/final.v': r'''// Faulty flat slice
module fdb_slice (clk, ring_in, ring_out);
  input clk;
  input ring_in;
  output ring_out;
  wire clk_leaf;
  wire held;
  wire sram_bit;

  BUFx4_ASAP7_75t_L u_clock_buffer (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L u_ring_in_reg (.CLK(clk_leaf), .D(ring_in), .QN(held));
  DFFHQNx1_ASAP7_75t_L u_ring_out_reg (.CLK(clk_leaf), .D(held), .QN(ring_out));
  fakeram_256x64 \u_bank0.u_result_sram.u_macro (.clk(clk_leaf), .ce_in(held), .rd_out({63'b0, sram_bit}));
  DFFHQNx1_ASAP7_75t_L u_sram_reg (.CLK(clk_leaf), .D(sram_bit));
endmodule
''',
    'fdb_slice/parasitics/SS.spef': r'''*SPEF "ieee 1481-1999"
*DESIGN "fdb_slice"
*DATE "written by hand"
*VENDOR "Haslemere-FDB"
*PROGRAM "faulty flat case"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
clk I
ring_in I
ring_out O

*D_NET clk 1.0
*CONN
*P clk I
*I u_clock_buffer:A I
*CAP
1 clk 0.5
2 u_clock_buffer:A 0.5
*RES
1 clk u_clock_buffer:A 0.02
*END

*D_NET clk_leaf 3.5
*CONN
*I u_clock_buffer:Y O
*I u_ring_in_reg:CLK I
*I u_ring_out_reg:CLK I
*I u_bank0.u_result_sram.u_macro:clk I
*I u_sram_reg:CLK I
*CAP
1 u_clock_buffer:Y 0.5
2 clk_leaf:1 1.0
3 u_ring_in_reg:CLK 0.5
4 u_ring_out_reg:CLK 0.5
5 u_bank0.u_result_sram.u_macro:clk 0.5
6 u_sram_reg:CLK 0.5
*RES
1 u_clock_buffer:Y clk_leaf:1 0.05
2 clk_leaf:1 u_ring_in_reg:CLK 0.05
3 clk_leaf:1 u_ring_out_reg:CLK 0.05
4 clk_leaf:1 u_bank0.u_result_sram.u_macro:clk 0.05
5 clk_leaf:1 u_sram_reg:CLK 0.05
*END

*D_NET sram_bit 1.0
*CONN
*I u_bank0.u_result_sram.u_macro:rd_out[0] O
*I u_sram_reg:D I
*CAP
1 u_bank0.u_result_sram.u_macro:rd_out[0] 0.5
2 u_sram_reg:D 0.5
*RES
1 u_bank0.u_result_sram.u_macro:rd_out[0] u_sram_reg:D 0.02
*END

*D_NET ring_in 1.0
*CONN
*P ring_in I
*I u_ring_in_reg:D I
*CAP
1 ring_in 0.5
2 u_ring_in_reg:D 0.5
*RES
1 ring_in u_ring_in_reg:D 0.02
*END

*D_NET held 1.5
*CONN
*I u_ring_in_reg:QN O
*I u_ring_out_reg:D I
*I u_bank0.u_result_sram.u_macro:ce_in I
*CAP
1 u_ring_in_reg:QN 0.5
2 u_ring_out_reg:D 0.5
3 u_bank0.u_result_sram.u_macro:ce_in 0.5
*RES
1 u_ring_in_reg:QN u_ring_out_reg:D 0.02
2 u_ring_in_reg:QN u_bank0.u_result_sram.u_macro:ce_in 0.02
*END

*D_NET ring_out 1.0
*CONN
*I u_ring_out_reg:QN O
*P ring_out O
*CAP
1 u_ring_out_reg:QN 0.5
2 ring_out 0.5
*RES
1 u_ring_out_reg:QN ring_out 0.02
*END
''',
    'fdb_top/layout/final.v': r'''// Faulty flat top
module fdb_top (clk, rst_n, scan_enable, client0_req_valid, client0_resp_valid, cfg_in_valid, cfg_out_valid);
  input clk;
  input rst_n;
  input scan_enable;
  input client0_req_valid;
  output client0_resp_valid;
  input cfg_in_valid;
  output cfg_out_valid;
  wire clk_root;
  wire clk_far;
  wire ring0;
  wire ring1;
  wire ring2;
  wire ring3;
  wire ring4;
  wire ring5;
  wire ring6;
  wire ring7;
  wire ring8;

  BUFx4_ASAP7_75t_L clkbuf_root (.A(clk), .Y(clk_root));
  // Clock u_slice7 through a long wire in the SPEF
  BUFx4_ASAP7_75t_L clkbuf_far (.A(clk), .Y(clk_far));
  DFFHQNx1_ASAP7_75t_L u_client_reg (.CLK(clk_root), .D(client0_req_valid), .QN(ring0));
  DFFHQNx1_ASAP7_75t_L u_response_reg (.CLK(clk_root), .D(ring8), .QN(client0_resp_valid));
  DFFHQNx1_ASAP7_75t_L u_cfg_reg (.CLK(clk_root), .D(cfg_in_valid), .QN(cfg_out_valid));
  // Chain the slices, with a slow ring4 wire from u_slice3 to u_slice4 in the SPEF
  fdb_slice u_slice0 (.clk(clk_root), .ring_in(ring0), .ring_out(ring1));
  fdb_slice u_slice1 (.clk(clk_root), .ring_in(ring1), .ring_out(ring2));
  fdb_slice u_slice2 (.clk(clk_root), .ring_in(ring2), .ring_out(ring3));
  fdb_slice u_slice3 (.clk(clk_root), .ring_in(ring3), .ring_out(ring4));
  fdb_slice u_slice4 (.clk(clk_root), .ring_in(ring4), .ring_out(ring5));
  fdb_slice u_slice5 (.clk(clk_root), .ring_in(ring5), .ring_out(ring6));
  fdb_slice u_slice6 (.clk(clk_root), .ring_in(ring6), .ring_out(ring7));
  fdb_slice u_slice7 (.clk(clk_far), .ring_in(ring7), .ring_out(ring8));
  // Hang twelve hold buffers on the last hop
  BUFx2_ASAP7_75t_L hold1 (.A(ring8));
  BUFx2_ASAP7_75t_L hold2 (.A(ring8));
  BUFx2_ASAP7_75t_L hold3 (.A(ring8));
  BUFx2_ASAP7_75t_L hold4 (.A(ring8));
  BUFx2_ASAP7_75t_L hold5 (.A(ring8));
  BUFx2_ASAP7_75t_L hold6 (.A(ring8));
  BUFx2_ASAP7_75t_L hold7 (.A(ring8));
  BUFx2_ASAP7_75t_L hold8 (.A(ring8));
  BUFx2_ASAP7_75t_L hold9 (.A(ring8));
  BUFx2_ASAP7_75t_L hold10 (.A(ring8));
  BUFx2_ASAP7_75t_L hold11 (.A(ring8));
  BUFx2_ASAP7_75t_L hold12 (.A(ring8));
endmodule
''',
    'fdb_top/parasitics/SS.spef': r'''*SPEF "ieee 1481-1999"
*DESIGN "fdb_top"
*DATE "written by hand"
*VENDOR "Haslemere-FDB"
*PROGRAM "faulty flat case"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
clk I
client0_req_valid I
client0_resp_valid O
cfg_in_valid I
cfg_out_valid O

*D_NET clk 1.5
*CONN
*P clk I
*I clkbuf_root:A I
*I clkbuf_far:A I
*CAP
1 clk 0.5
2 clkbuf_root:A 0.5
3 clkbuf_far:A 0.5
*RES
1 clk clkbuf_root:A 0.02
2 clk clkbuf_far:A 0.02
*END

*D_NET clk_root 6.0
*CONN
*I clkbuf_root:Y O
*I u_client_reg:CLK I
*I u_response_reg:CLK I
*I u_cfg_reg:CLK I
*I u_slice0:clk I
*I u_slice1:clk I
*I u_slice2:clk I
*I u_slice3:clk I
*I u_slice4:clk I
*I u_slice5:clk I
*I u_slice6:clk I
*CAP
1 clkbuf_root:Y 0.5
2 clk_root:1 3.0
3 u_client_reg:CLK 0.25
4 u_response_reg:CLK 0.25
5 u_cfg_reg:CLK 0.25
6 u_slice0:clk 0.25
7 u_slice1:clk 0.25
8 u_slice2:clk 0.25
9 u_slice3:clk 0.25
10 u_slice4:clk 0.25
11 u_slice5:clk 0.25
12 u_slice6:clk 0.25
*RES
1 clkbuf_root:Y clk_root:1 0.05
2 clk_root:1 u_client_reg:CLK 0.02
3 clk_root:1 u_response_reg:CLK 0.02
4 clk_root:1 u_cfg_reg:CLK 0.02
5 clk_root:1 u_slice0:clk 0.02
6 clk_root:1 u_slice1:clk 0.02
7 clk_root:1 u_slice2:clk 0.02
8 clk_root:1 u_slice3:clk 0.02
9 clk_root:1 u_slice4:clk 0.02
10 clk_root:1 u_slice5:clk 0.02
11 clk_root:1 u_slice6:clk 0.02
*END

*D_NET clk_far 101.0
*CONN
*I clkbuf_far:Y O
*I u_slice7:clk I
*CAP
1 clkbuf_far:Y 0.5
2 clk_far:1 100.0
3 u_slice7:clk 0.5
*RES
1 clkbuf_far:Y clk_far:1 5.0
2 clk_far:1 u_slice7:clk 5.0
*END

*D_NET client0_req_valid 1.0
*CONN
*P client0_req_valid I
*I u_client_reg:D I
*CAP
1 client0_req_valid 0.5
2 u_client_reg:D 0.5
*RES
1 client0_req_valid u_client_reg:D 0.02
*END

*D_NET cfg_in_valid 1.0
*CONN
*P cfg_in_valid I
*I u_cfg_reg:D I
*CAP
1 cfg_in_valid 0.5
2 u_cfg_reg:D 0.5
*RES
1 cfg_in_valid u_cfg_reg:D 0.02
*END

*D_NET cfg_out_valid 1.0
*CONN
*I u_cfg_reg:QN O
*P cfg_out_valid O
*CAP
1 u_cfg_reg:QN 0.5
2 cfg_out_valid 0.5
*RES
1 u_cfg_reg:QN cfg_out_valid 0.02
*END

*D_NET client0_resp_valid 1.0
*CONN
*I u_response_reg:QN O
*P client0_resp_valid O
*CAP
1 u_response_reg:QN 0.5
2 client0_resp_valid 0.5
*RES
1 u_response_reg:QN client0_resp_valid 0.02
*END

*D_NET ring0 1.0
*CONN
*I u_client_reg:QN O
*I u_slice0:ring_in I
*CAP
1 u_client_reg:QN 0.5
2 u_slice0:ring_in 0.5
*RES
1 u_client_reg:QN u_slice0:ring_in 0.02
*END

*D_NET ring1 1.0
*CONN
*I u_slice0:ring_out O
*I u_slice1:ring_in I
*CAP
1 u_slice0:ring_out 0.5
2 u_slice1:ring_in 0.5
*RES
1 u_slice0:ring_out u_slice1:ring_in 0.02
*END

*D_NET ring2 1.0
*CONN
*I u_slice1:ring_out O
*I u_slice2:ring_in I
*CAP
1 u_slice1:ring_out 0.5
2 u_slice2:ring_in 0.5
*RES
1 u_slice1:ring_out u_slice2:ring_in 0.02
*END

*D_NET ring3 1.0
*CONN
*I u_slice2:ring_out O
*I u_slice3:ring_in I
*CAP
1 u_slice2:ring_out 0.5
2 u_slice3:ring_in 0.5
*RES
1 u_slice2:ring_out u_slice3:ring_in 0.02
*END

*D_NET ring4 101.0
*CONN
*I u_slice3:ring_out O
*I u_slice4:ring_in I
*CAP
1 u_slice3:ring_out 0.5
2 ring4:1 100.0
3 u_slice4:ring_in 0.5
*RES
1 u_slice3:ring_out ring4:1 6.0
2 ring4:1 u_slice4:ring_in 6.0
*END

*D_NET ring5 1.0
*CONN
*I u_slice4:ring_out O
*I u_slice5:ring_in I
*CAP
1 u_slice4:ring_out 0.5
2 u_slice5:ring_in 0.5
*RES
1 u_slice4:ring_out u_slice5:ring_in 0.02
*END

*D_NET ring6 1.0
*CONN
*I u_slice5:ring_out O
*I u_slice6:ring_in I
*CAP
1 u_slice5:ring_out 0.5
2 u_slice6:ring_in 0.5
*RES
1 u_slice5:ring_out u_slice6:ring_in 0.02
*END

*D_NET ring7 1.0
*CONN
*I u_slice6:ring_out O
*I u_slice7:ring_in I
*CAP
1 u_slice6:ring_out 0.5
2 u_slice7:ring_in 0.5
*RES
1 u_slice6:ring_out u_slice7:ring_in 0.02
*END

*D_NET ring8 4.0
*CONN
*I u_slice7:ring_out O
*I u_response_reg:D I
*I hold1:A I
*I hold2:A I
*I hold3:A I
*I hold4:A I
*I hold5:A I
*I hold6:A I
*I hold7:A I
*I hold8:A I
*I hold9:A I
*I hold10:A I
*I hold11:A I
*I hold12:A I
*CAP
1 u_slice7:ring_out 0.5
2 ring8:1 3.5
*RES
1 u_slice7:ring_out ring8:1 0.02
2 ring8:1 u_response_reg:D 0.02
3 ring8:1 hold1:A 0.02
4 ring8:1 hold2:A 0.02
5 ring8:1 hold3:A 0.02
6 ring8:1 hold4:A 0.02
7 ring8:1 hold5:A 0.02
8 ring8:1 hold6:A 0.02
9 ring8:1 hold7:A 0.02
10 ring8:1 hold8:A 0.02
11 ring8:1 hold9:A 0.02
12 ring8:1 hold10:A 0.02
13 ring8:1 hold11:A 0.02
14 ring8:1 hold12:A 0.02
*END
''',
}


def main():
    # Write the netlists and parasitics of a tiny top and slice into the given folder
    target = Path(sys.argv[1])
    for name, text in FILES.items():
        path = target / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"flat_faulty: wrote {path}")


if __name__ == "__main__":
    main()
