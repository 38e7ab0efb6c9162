import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            text=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    return result.returncode, result.stdout


# Reset check: a small block with the top's control outputs
CONTROL_PORTS = """
  input  logic clk, input logic rst_n, input logic pclk, input logic presetn,
  input  logic tck, input logic trst_n, input logic test_mode, input logic scan_en,
  input  logic [15:0] scan_in, input logic lsu_st_valid,
  output logic lsu_st_ready, output logic lsu_st_idle, output logic lsu_ld_ready,
  output logic lsu_wb_valid, output logic lsu_wb_replay, output logic l2_req_valid,
  output logic l2_fill_ready, output logic l1_wr_valid, output logic l1_wr_fill,
  output logic apb_pready, output logic apb_pslverr, output logic tap_tdo,
  output logic [15:0] scan_out, output logic [31:0] lsu_wb_data
"""


def reset_rtl(folder, ready_reset):
    reset = "if (!rst_n) ready <= 1'b1; else " if ready_reset else ""
    folder.mkdir()
    (folder / "sebastopol_mshr.sv").write_text(f"""module sebastopol_mshr ({CONTROL_PORTS});
  logic ready;
  always_ff @(posedge clk) begin
    {reset}ready <= ready | lsu_st_valid;
  end
  always_ff @(posedge clk) begin
    if (lsu_st_valid) lsu_wb_data <= '1;
  end
  assign lsu_st_ready = ready;
  assign lsu_ld_ready = ready;
  assign l2_fill_ready = ready;
  assign lsu_st_idle = 1'b1;
  assign apb_pready = presetn;
  assign {{lsu_wb_valid, lsu_wb_replay, l2_req_valid, l1_wr_valid, l1_wr_fill, apb_pslverr, tap_tdo}} = '0;
  assign scan_out = '0;
endmodule
""")
    return folder


def reset_netlist(path, ready_reset):
    # The ready flop toggles from an unknown start unless rst_n feeds it.
    data = "rst_n_bar" if ready_reset else "ready_bar"
    ports = ("clk, rst_n, pclk, presetn, tck, trst_n, test_mode, scan_en, scan_in, lsu_st_valid, "
             "lsu_st_ready, lsu_st_idle, lsu_ld_ready, lsu_wb_valid, lsu_wb_replay, l2_req_valid, "
             "l2_fill_ready, l1_wr_valid, l1_wr_fill, apb_pready, apb_pslverr, tap_tdo, scan_out, lsu_wb_data")
    path.write_text(f"""module sebastopol_mshr({ports});
  input clk; input rst_n; input pclk; input presetn; input tck; input trst_n;
  input test_mode; input scan_en; input [15:0] scan_in; input lsu_st_valid;
  output lsu_st_ready; output lsu_st_idle; output lsu_ld_ready; output lsu_wb_valid;
  output lsu_wb_replay; output l2_req_valid; output l2_fill_ready; output l1_wr_valid;
  output l1_wr_fill; output apb_pready; output apb_pslverr; output tap_tdo;
  output [15:0] scan_out; output [31:0] lsu_wb_data;
  wire rst_n_bar; wire ready; wire ready_bar; wire low; wire high;
  INVx1_ASAP7_75t_SL invert_reset (.A(rst_n), .Y(rst_n_bar));
  DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk), .D({data}), .QN(ready));
  INVx1_ASAP7_75t_R invert_ready (.A(ready), .Y(ready_bar));
  TIELOx1_ASAP7_75t_R tie_low (.L(low));
  TIEHIx1_ASAP7_75t_R tie_high (.H(high));
  assign lsu_st_ready = ready;
  assign lsu_ld_ready = ready;
  assign l2_fill_ready = ready;
  assign lsu_st_idle = high;
  assign apb_pready = presetn;
  assign lsu_wb_valid = low; assign lsu_wb_replay = low; assign l2_req_valid = low;
  assign l1_wr_valid = low; assign l1_wr_fill = low; assign apb_pslverr = low; assign tap_tdo = low;
  assign scan_out = {{16{{low}}}};
endmodule
""")
    return path


@pytest.mark.parametrize("form", ["rtl", "netlist"])
def test_xprop_reset_fails_on_a_ready_without_reset(tmp_path, form):
    for ready_reset in (True, False):
        case = tmp_path / f"{form}_{ready_reset}"
        if form == "rtl":
            source = ["--rtl", reset_rtl(case, ready_reset), "--frontend", "yosys"]
        else:
            source = ["--netlist", reset_netlist(tmp_path / f"{form}_{ready_reset}.v", ready_reset)]
        code, output = run("xprop_reset.py", *source, "--work", tmp_path / f"work_{form}_{ready_reset}")
        if ready_reset:
            assert code == 0, output
            assert "XPROP PASS" in output
        else:
            assert code != 0, output
            assert "lsu_st_ready       control unknown" in output


# Scan shift: three chains of four flops, with a lockup latch, a falling-edge
# flop and a clock gate, as flow/scan.tcl stitches them
CHAINS = [
    [("SDFLx1", "tck"), ("SDFHx1", "tck"), ("DLLx1", "tck"), ("SDFHx1", "clk"), ("SDFHx1", "clk")],
    [("SDFHx1", "gated"), ("SDFHx1", "gated"), ("SDFHx1", "gated"), ("SDFHx1", "gated")],
    [("SDFHx1", "pclk"), ("SDFHx1", "pclk"), ("SDFHx1", "pclk"), ("SDFHx1", "pclk")],
]
REPORT = """chain   flops  lockups  clocks
0           4        1  tck -> clk
1           4        0  clk
2           4        0  pclk
"""


def scan_netlist(path, swap_ends=False, gate_enable="scan_en", flop_enable="scan_en", short_chain=False):
    cells = []
    chains = [chain[:-1] if short_chain and index == 2 else chain for index, chain in enumerate(CHAINS)]
    ends = []
    for index, chain in enumerate(chains):
        feed = f"scan_in[{index}]"
        for position, (master, clock) in enumerate(chain):
            name = f"chain{index}_{position}"
            if master.startswith("DLL"):
                cells.append(f"  {master}_ASAP7_75t_L {name} (.CLK({clock}), .D({feed}), .Q({name}_q));")
            else:
                enable = flop_enable if (index, position) == (2, 1) else "scan_en"
                cells.append(f"  {master}_ASAP7_75t_L {name} (.CLK({clock}), .D(low), .SE({enable}), "
                             f".SI({feed}), .QN({name}_q));")
            feed = f"{name}_q"
        ends.append(feed)
    if swap_ends:
        ends[1], ends[2] = ends[2], ends[1]
    wires = " ".join(f"wire chain{index}_{position}_q;" for index, chain in enumerate(chains)
                     for position in range(len(chain)))
    path.write_text(f"""module sebastopol_mshr(clk, rst_n, pclk, presetn, tck, trst_n, test_mode, scan_en, scan_in, scan_out);
  input clk; input rst_n; input pclk; input presetn; input tck; input trst_n;
  input test_mode; input scan_en; input [2:0] scan_in; output [2:0] scan_out;
  wire low; wire gated; wire enable_low; wire scan_out_buffered; {wires}
  TIELOx1_ASAP7_75t_R tie_low (.L(low));
  TIELOx1_ASAP7_75t_R tie_enable (.L(enable_low));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(low), .SE({gate_enable}), .GCLK(gated));
{chr(10).join(cells)}
  BUFx2_ASAP7_75t_SL port_buffer (.A({ends[0]}), .Y(scan_out_buffered));
  assign scan_out[0] = scan_out_buffered;
  assign scan_out[1] = {ends[1]};
  assign scan_out[2] = {ends[2]};
endmodule
""")
    return path


@pytest.mark.parametrize("fault, message", [
    (None, "SCAN PASS"),
    ("swap_ends", "chain 1 starts at scan_in[2], not at scan_in[1]"),
    ("gate_enable", "SCAN chain 1 compared 40 mismatches 40"),
    ("flop_enable", "chain2_1 has SE on enable_low, not on scan_en"),
    ("short_chain", "chain lengths spread 25.00%, over 1%"),
    ("report", "chain 0: netlist has 4 flops, 1 lockups, clocks tck -> clk; report has 5, 1, tck -> clk"),
    ("order", "chain 1: member order differs"),
])
def test_scan_shift_fails_on_a_broken_chain(tmp_path, fault, message):
    options = {
        "swap_ends": {"swap_ends": True},
        "gate_enable": {"gate_enable": "enable_low"},
        "flop_enable": {"flop_enable": "enable_low"},
        "short_chain": {"short_chain": True},
    }.get(fault, {})
    netlist = scan_netlist(tmp_path / "stitched.v", **options)
    report = tmp_path / "scan_chains.rpt"
    report.write_text(REPORT.replace("0           4        1", "0           5        1") if fault == "report"
                      else REPORT)
    order = [f"{index} {position} chain{index}_{position} {master} {clock}"
             for index, chain in enumerate(CHAINS) for position, (master, clock) in enumerate(chain)]
    if fault == "order":
        order[5], order[6] = order[6], order[5]
    (tmp_path / "scan_chains_order.rpt").write_text("# chain position instance master clock\n" + "\n".join(order))
    code, output = run("scan_shift.py", netlist, "--report", report, "--work", tmp_path / "work")
    assert message in output, output
    if fault is None:
        assert code == 0, output
        assert "chain lengths: shortest 4, longest 4, spread 0.00%" in output
    else:
        assert code != 0, output


# Threshold flavours
def test_vt_share_fails_over_the_limit(tmp_path):
    def netlist(slvt):
        cells = [f"  INVx1_ASAP7_75t_{'SL' if index < slvt else 'R'} cell{index} (.A(a), .Y(y{index}));"
                 for index in range(10)]
        path = tmp_path / f"cells_{slvt}.v"
        path.write_text("module top(a);\n  input a;\n" + "\n".join(cells) + "\nendmodule\n")
        return path

    code, output = run("vt_share.py", netlist(2))
    assert code == 0, output
    assert "SLVT 20.0% of 10 cells" in output
    code, output = run("vt_share.py", netlist(3))
    assert code != 0, output
    assert "SLVT 30.0% of 10 cells" in output
    code, output = run("vt_share.py", tmp_path / "missing.def")
    assert code != 0, output


def test_vt_share_counts_every_instance_of_a_module(tmp_path):
    path = tmp_path / "hierarchy.v"
    path.write_text("""module part(a, y);
  input a; output y;
  INVx1_ASAP7_75t_SL first (.A(a), .Y(y));
  INVx1_ASAP7_75t_SL second (.A(a), .Y(y));
endmodule
module top(a);
  input a;
  part left (.a(a), .y(left_y));
  part right (.a(a), .y(right_y));
  BUFx2_ASAP7_75t_R buffer0 (.A(a), .Y(y0));
  BUFx2_ASAP7_75t_R buffer1 (.A(a), .Y(y1));
  BUFx2_ASAP7_75t_L buffer2 (.A(a), .Y(y2));
  BUFx2_ASAP7_75t_L buffer3 (.A(a), .Y(y3));
endmodule
""")
    code, output = run("vt_share.py", path)
    assert code != 0, output
    assert "SLVT 50.0% of 8 cells" in output


def test_scan_chains_only_fails_on_uneven_chains(tmp_path):
    report = tmp_path / "scan_chains.rpt"
    report.write_text(REPORT.replace("2           4", "2           3"))
    netlist = scan_netlist(tmp_path / "stitched.v", short_chain=True)
    code, output = run("scan_shift.py", netlist, "--report", report, "--chains-only", "--work", tmp_path / "work")
    assert code != 0, output
    assert "chain lengths: shortest 3, longest 4, spread 25.00% (limit 1%)" in output
    assert "SCAN" not in output
