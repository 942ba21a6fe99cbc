# ====================================================================
# test_report_repair_buffers.py: buffer report on a made-up layout
# ====================================================================

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "report_repair_buffers.py"
sys.path.insert(0, str(SCRIPT.parent))

import report_repair_buffers as report  # noqa: E402

NETLIST = r"""
module svx_top(clk, hit_in, hit_out, trk0_data, scan_en);
  input clk;
  input hit_in;
  output hit_out;
  input [1:0] trk0_data;
  input scan_en;
  wire _1_;
  wire _2_;
  wire _3_;
  DFFHQNx1_ASAP7_75t_R \u_hit_pipe.north_stage[0]$_DFF_P_  (
    .QN(_1_),
    .CLK(clk),
    .D(hit_in)
  );
  INVx1_ASAP7_75t_R _4_ (
    .Y(hit_out),
    .A(_1_)
  );
  DFFHQNx1_ASAP7_75t_R \u_distributor.word_q[0]$_DFFE_PP_  (
    .QN(_2_),
    .CLK(clk),
    .D(trk0_data[0])
  );
  INVx1_ASAP7_75t_R _5_ (
    .Y(_3_),
    .A(_2_)
  );
  svx_engine \g_engine[0].u_engine  (
    .clk(clk),
    .trk_word0({ _3_, trk0_data[1] }),
    .scan_en(scan_en)
  );
endmodule
"""

PINS = """PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 50000 0 ) N ;
    - hit_in + NET hit_in + DIRECTION INPUT + USE SIGNAL + PLACED ( 60000 200000 ) N ;
    - hit_out + NET hit_out + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 60000 0 ) N ;
    - trk0_data\\[0\\] + NET trk0_data\\[0\\] + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 100000 ) N ;
    - trk0_data\\[1\\] + NET trk0_data\\[1\\] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 101000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 40000 0 ) N ;
END PINS
"""

# Scan stage: the netlist's cells, not yet placed.
SCAN_DEF = """VERSION 5.8 ;
DESIGN svx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 200000 ) ;
COMPONENTS 6 ;
    - u_hit_pipe.north_stage\\[0\\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R ;
    - _4_ INVx1_ASAP7_75t_R ;
    - u_distributor.word_q\\[0\\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R ;
    - _5_ INVx1_ASAP7_75t_R ;
    - g_engine\\[0\\].u_engine svx_engine + FIXED ( 10000 150000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 5000 5000 ) N ;
END COMPONENTS
""" + PINS + """NETS 8 ;
    - clk ( PIN clk ) ( u_hit_pipe.north_stage\\[0\\]$_DFF_P_ CLK ) ( u_distributor.word_q\\[0\\]$_DFFE_PP_ CLK )
      ( g_engine\\[0\\].u_engine clk ) + USE SIGNAL ;
    - hit_in ( PIN hit_in ) ( u_hit_pipe.north_stage\\[0\\]$_DFF_P_ D ) + USE SIGNAL ;
    - _1_ ( u_hit_pipe.north_stage\\[0\\]$_DFF_P_ QN ) ( _4_ A ) + USE SIGNAL ;
    - hit_out ( _4_ Y ) ( PIN hit_out ) + USE SIGNAL ;
    - trk0_data\\[0\\] ( PIN trk0_data\\[0\\] ) ( u_distributor.word_q\\[0\\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - _2_ ( u_distributor.word_q\\[0\\]$_DFFE_PP_ QN ) ( _5_ A ) + USE SIGNAL ;
    - _3_ ( _5_ Y ) ( g_engine\\[0\\].u_engine trk_word0\\[1\\] ) + USE SIGNAL ;
    - trk0_data\\[1\\] ( PIN trk0_data\\[1\\] ) ( g_engine\\[0\\].u_engine trk_word0\\[0\\] ) + USE SIGNAL ;
END NETS
END DESIGN
"""

# Placement: a hold buffer at hit_in, one repair buffer on the hit stage's
# output, two on the distributor's word into the engine, a clock buffer,
# and the word's inverter one size up. The routed wires after the first
# pin pair must not count as pins.
PLACE_DEF = """VERSION 5.8 ;
DESIGN svx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 200000 ) ;
COMPONENTS 11 ;
    - u_hit_pipe.north_stage\\[0\\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 190000 ) N ;
    - _4_ INVx1_ASAP7_75t_R + PLACED ( 60000 10000 ) N ;
    - u_distributor.word_q\\[0\\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 100000 ) N ;
    - _5_ INVx2_ASAP7_75t_R + PLACED ( 21000 100000 ) FS ;
    - g_engine\\[0\\].u_engine svx_engine + FIXED ( 10000 150000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 5000 5000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 60000 195000 ) N ;
    - rebuffer1 BUFx3_ASAP7_75t_R + PLACED ( 60000 100000 ) N ;
    - rebuffer2 BUFx3_ASAP7_75t_R
      + PLACED ( 15000 120000 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_R + PLACED ( 12000 140000 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
END COMPONENTS
""" + PINS + """NETS 14 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0 Y ) ( u_hit_pipe.north_stage\\[0\\]$_DFF_P_ CLK )
      ( u_distributor.word_q\\[0\\]$_DFFE_PP_ CLK ) ( g_engine\\[0\\].u_engine clk ) + USE CLOCK ;
    - hit_in ( PIN hit_in ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( u_hit_pipe.north_stage\\[0\\]$_DFF_P_ D ) + USE SIGNAL ;
    - _1_ ( u_hit_pipe.north_stage\\[0\\]$_DFF_P_ QN ) ( rebuffer1 A ) + USE SIGNAL
      + ROUTED M3 ( 60000 190000 ) ( * 100000 )
      NEW M2 ( 1 2 ) ( 3 4 ) ;
    - net2 ( rebuffer1 Y ) ( _4_ A ) + USE SIGNAL ;
    - hit_out ( _4_ Y ) ( PIN hit_out ) + USE SIGNAL ;
    - trk0_data\\[0\\] ( PIN trk0_data\\[0\\] ) ( u_distributor.word_q\\[0\\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - _2_ ( u_distributor.word_q\\[0\\]$_DFFE_PP_ QN ) ( _5_ A ) + USE SIGNAL ;
    - _3_ ( _5_ Y ) ( rebuffer2 A ) + USE SIGNAL ;
    - net3 ( rebuffer2 Y ) ( rebuffer3 A ) + USE SIGNAL ;
    - net4 ( rebuffer3 Y ) ( g_engine\\[0\\].u_engine trk_word0\\[1\\] ) + USE SIGNAL ;
    - trk0_data\\[1\\] ( PIN trk0_data\\[1\\] ) ( g_engine\\[0\\].u_engine trk_word0\\[0\\] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( g_engine\\[0\\].u_engine scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def write_inputs(folder):
    (folder / "svx_top.v").write_text(NETLIST)
    (folder / "2_scan.def").write_text(SCAN_DEF)
    (folder / "3_place.def").write_text(PLACE_DEF)


def stage_of(folder):
    design = report.Design(report.Netlist(folder / "svx_top.v"), {})
    return report.Stage("3_place", report.Layout(folder / "3_place.def"), design)


def test_cells_by_class(tmp_path):
    write_inputs(tmp_path)
    stage = stage_of(tmp_path)
    cells = stage.cells
    assert cells["rebuffer1"] == ("buffer", "hit", "_1_")
    assert cells["rebuffer2"] == ("buffer", "distributor", "_3_")
    assert cells["rebuffer3"] == ("buffer", "distributor", "_3_")
    assert cells["clkbuf_0"] == ("buffer", "clock", "clk")
    assert cells["hold1"][:2] == ("buffer", "hold")
    assert cells["_5_"] == ("resized", "distributor", "_3_")
    assert cells["TAP_1"][0] == "physical"
    assert not stage.removed
    assert stage.trace_failures == 0


def test_tree_length(tmp_path):
    write_inputs(tmp_path)
    stage = stage_of(tmp_path)
    # _5_ at (21, 100) reaches the engine, placed at (10, 150) without a LEF
    hpwl, reach, loads = stage.net_length("_3_")
    assert loads == 1
    assert abs(hpwl - 61.0) < 1e-6 and abs(reach - 61.0) < 1e-6
    hpwl, reach, loads = stage.net_length("_1_")
    assert abs(reach - 180.0) < 1e-6


def test_report_by_stage(tmp_path, capsys):
    write_inputs(tmp_path)
    assert report.main(["--netlist", str(tmp_path / "svx_top.v"), str(tmp_path)]) == 0
    text = capsys.readouterr().out
    place = text[text.index("stage 3_place"):]
    rows = {line[2:17].strip(): line.split()[-12:] for line in place.splitlines() if line.startswith("  ")}
    assert rows["distributor"][:4] == ["2", "0", "2", "0"]
    assert rows["distributor"][7] == "2"
    assert rows["hit bus"][0] == "1"
    assert rows["clock tree"][0] == "1"
    assert rows["hold repair"][0] == "1"
    assert "added 5 buffers and inverters" in place


def test_foreign_def_fails(tmp_path):
    write_inputs(tmp_path)
    foreign = PLACE_DEF.replace("u_hit_pipe.north_stage", "u_other.stage").replace(
        "u_distributor.word_q", "u_other.word")
    (tmp_path / "3_place.def").write_text(foreign)
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(tmp_path / "svx_top.v"),
                             str(tmp_path / "3_place.def")], capture_output=True, text=True)
    assert result.returncode != 0
    assert "too few for a layout of this netlist" in result.stderr


def test_other_design_fails(tmp_path):
    write_inputs(tmp_path)
    (tmp_path / "3_place.def").write_text(PLACE_DEF.replace("DESIGN svx_top", "DESIGN svx_engine"))
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(tmp_path / "svx_top.v"),
                             str(tmp_path / "3_place.def")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "design svx_engine, netlist svx_top" in result.stderr
