# Scan data exception proof tests

from conftest import run_script

LIBERTY = """library (small) {
  cell (SDFHx1_ASAP7_75t_L) {
    ff (IQ, IQN) {
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
  }
  cell (SDFLx1_ASAP7_75t_L) {
    ff (IQ, IQN) {
      next_state : "(!D * !SE) + (!SE * !SI) + (SE * !SI)";
    }
  }
}
"""

CHANNEL = """module wlr_channel (clk, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input data_in;
  output data_out;
  wire enable;
  BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en), .Y(enable));
  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(data_in), .SE(enable), .SI(scan_in[0]), .QN(scan_out[0]));
  INVx1_ASAP7_75t_L out (.A(scan_out[0]), .Y(data_out));
endmodule
"""

TOP = """module wlr_top (clk, scan_en, scan_in, scan_out, data_in);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input data_in;
  wire chain, enable, feed, unused;
  wlr_channel u_channel0 (.clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(chain),
    .data_in(data_in), .data_out(unused));
  BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en), .Y(enable));
  BUFx2_ASAP7_75t_L chain_buffer (.A(chain), .Y(feed));
  {flop} last (.CLK(clk), .D(data_in), .SE({enable}), .SI(feed), .QN(scan_out));
endmodule
"""


def run(work, flop="SDFHx1_ASAP7_75t_L", enable="enable"):
    (work / "small.lib").write_text(LIBERTY)
    (work / "channel.v").write_text(CHANNEL)
    (work / "top.v").write_text(TOP.replace("{flop}", flop).replace("{enable}", enable))
    return run_script("own_scan_exception.py", "--top-netlist", work / "top.v",
                      "--channel-netlist", work / "channel.v", "--liberty", work / "small.lib",
                      "--partitions", "u_channel0", "--scan-bits", 1)


def test_passes_when_every_end_follows_scan_en(tmp_path):
    code, text = run(tmp_path)
    assert code == 0, text
    assert "2 scan flops take data" in text


def test_fails_on_an_enable_that_is_not_scan_en(tmp_path):
    code, text = run(tmp_path, enable="data_in")
    assert code == 1
    assert "last: SE does not follow scan_en" in text


def test_fails_on_a_flop_that_reads_si_with_se_low(tmp_path):
    code, text = run(tmp_path, flop="SDFLx1_ASAP7_75t_L")
    assert code == 1
    assert "depends on SI with SE low" in text
