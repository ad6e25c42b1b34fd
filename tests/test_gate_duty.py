# ============================================================================
# test_gate_duty.py
# Duty and open-share counting on small hand-made inputs
# ============================================================================

import io
import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gate_duty  # noqa: E402
from gate_duty import DutyError  # noqa: E402

RTL = """
module fmu_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);
    ICGx2_ASAP7_75t_L u_cell (.CLK (clk), .ENA (enable), .SE (test_enable), .GCLK (gclk));
endmodule

module unit (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       load,
    input  logic       test_enable,
    input  logic [3:0] d,
    output logic [3:0] q
);
    logic       data_clock;
    logic [3:0] data;
    logic [1:0] count;
    logic [1:0] table_entry [2];

    fmu_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gclk        (data_clock)
    );

    always_ff @(posedge data_clock) begin
        data <= d;
    end

    // count <= 2'd0 in a comment is not a load
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
        end else if (load && count <= 2'd2) begin
            count <= count + 2'd1;
        end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
        always_ff @(posedge clk) begin
            if (load && d[0] == entry[0]) begin
                table_entry[entry] <= d[1:0];
            end
        end
    end

    assign q = data;
endmodule

module top (
    input  logic       clk,
    input  logic       hclk,
    input  logic       rst_n,
    input  logic       load,
    input  logic       test_enable,
    input  logic [3:0] d
);
    logic [3:0] q;
    logic       flag;

    unit u_unit (
        .clk         (clk),
        .rst_n       (rst_n),
        .load        (load),
        .test_enable (test_enable),
        .d           (d),
        .q           (q)
    );

    always_ff @(posedge hclk) begin
        flag <= ~flag;
    end
endmodule
"""

HEADER = """$timescale 1ps $end
$scope module tb $end
 $var wire 1 ! clk $end
 $scope module dut $end
  $var wire 1 ! clk $end
  $var wire 1 " hclk $end
  $var wire 1 ) rst_n $end
  $var wire 1 # load $end
  $var wire 1 $ test_enable $end
  $var wire 4 * d [3:0] $end
  $var wire 4 & q [3:0] $end
  $var wire 1 ( flag $end
  $scope module u_unit $end
   $var wire 1 ! clk $end
   $var wire 1 ) rst_n $end
   $var wire 1 # load $end
   $var wire 1 $ test_enable $end
   $var wire 4 * d [3:0] $end
   $var wire 4 & q [3:0] $end
   $var wire 1 % data_clock $end
   $var wire 4 & data [3:0] $end
   $var wire 2 ' count [1:0] $end
   $var wire 2 + table_entry[0] [1:0] $end
   $var wire 2 , table_entry[1] [1:0] $end
   $scope module u_gate $end
    $var wire 1 ! clk $end
    $var wire 1 # enable $end
    $var wire 1 $ test_enable $end
    $var wire 1 % gclk $end
    $scope module u_cell $end
     $var wire 1 - enable_latched $end
    $upscope $end
   $upscope $end
  $upscope $end
 $upscope $end
$upscope $end
$enddefinitions $end
"""

# clk rises at 5, 15, 25 and 35, hclk at 7 and 27. load is high before the
# edges at 15 and 25; data changes at 15 only, count at 15 and 25.
CHANGES = """#0
0!
0"
1)
0#
0$
b0000 *
b0000 &
0(
0%
b00 '
b00 +
b00 ,
0-
#5
1!
#7
1"
1(
#10
0!
1#
b0101 *
1-
#12
0"
#15
1!
1%
b0101 &
b01 '
b01 ,
#20
0!
0%
#25
1!
1%
b10 '
#27
1"
0(
#30
0!
0%
0#
0-
#32
0"
#35
1!
#40
0!
"""


def modules():
    return gate_duty.parse_modules({"top.sv": RTL})


def measure(expressions=(), header=HEADER, changes=CHANGES):
    stream = io.StringIO(header + changes)
    return gate_duty.measure(stream, modules(), "top", "dut", expressions)


# ---------------------------------------------------------------- RTL
def test_registers_and_instances():
    parsed = modules()
    unit = parsed["unit"]
    assert set(unit.registers) == {"data", "count", "table_entry"}
    assert unit.registers["data"]["clock"] == "data_clock"
    assert unit.instance("u_gate")["module"] == "fmu_clock_gate"
    assert unit.instance("u_gate")["ports"]["enable"] == "load"
    assert parsed["fmu_clock_gate"].instance("u_cell")["module"] == "ICGx2_ASAP7_75t_L"
    assert set(parsed["top"].registers) == {"flag"}


def test_same_instance_name_in_two_blocks():
    text = """
module pair (input logic clk, input logic a, input logic b);
    for (genvar e = 0; e < 2; e++) begin : g_first
        fmu_clock_gate u_entry_gate (.clk (clk), .enable (a), .test_enable (1'b0), .gclk ());
    end
    always_comb begin
        if (a) begin
        end
    end
    for (genvar e = 0; e < 4; e++) begin : g_second
        fmu_clock_gate u_entry_gate (.clk (clk), .enable (b), .test_enable (1'b0), .gclk ());
    end
endmodule
"""
    pair = gate_duty.parse_modules({"pair.sv": text})["pair"]
    assert pair.instance("u_entry_gate", "g_first")["ports"]["enable"] == "a"
    assert pair.instance("u_entry_gate", "g_second")["ports"]["enable"] == "b"


def test_load_conditions():
    unit = modules()["unit"]
    condition, reset = gate_duty.load_condition(unit.registers["count"]["paths"])
    assert (condition, reset) == ("load && count <= 2'd2", True)
    condition, reset = gate_duty.load_condition(unit.registers["table_entry"]["paths"])
    assert (condition, reset) == ("load && d[0] == entry[0]", False)
    assert gate_duty.load_condition(unit.registers["data"]["paths"]) == ("every cycle", False)
    assert gate_duty.load_condition([[("if", "!rst_n || clear")]]) == ("clear", True)


# ---------------------------------------------------------------- counting
def test_duties_and_open_share():
    result = measure()
    assert result["edges"] == {"clk": 4, "hclk": 2}
    registers = {row["path"]: row for row in result["registers"]}
    assert registers["u_unit.data"]["duty"] == 0.25
    assert registers["u_unit.data"]["gate"] == "u_unit.u_gate"
    assert registers["u_unit.data"]["load"] == "gate enable load"
    assert registers["u_unit.count"]["duty"] == 0.5
    assert registers["u_unit.count"]["bits"] == 2
    assert registers["u_unit.table_entry"]["bits"] == 4
    assert registers["u_unit.table_entry"]["duty"] == 0.25
    assert registers["flag"]["domain"] == "hclk"
    assert registers["flag"]["duty"] == 1.0
    gates = {row["gate"]: row for row in result["gates"]}
    assert gates["u_unit.u_gate"]["open_share"] == 0.5
    assert gates["u_unit.u_gate"]["load_duty"] == 0.25
    assert gates["u_unit.u_gate"]["bits"] == 4


def test_expression_shares():
    expressions = gate_duty.parse_signal_table(
        "# candidates\nu_unit.load\n\nu_unit.load & ~u_unit.count[0]  # before the first load only\n"
        "u_unit.count == 2'd2\n!u_unit.load || u_unit.test_enable\n")
    result = measure(expressions)
    shares = [row["share"] for row in result["signals"]]
    assert shares == [0.5, 0.25, 0.25, 0.5]


def test_test_enable_opens_the_gate():
    changes = CHANGES.replace("#10\n0!\n1#\n", "#10\n0!\n1$\n").replace("#30\n0!\n0%\n0#\n", "#30\n0!\n0%\n0$\n")
    gate = measure(changes=changes)["gates"][0]
    assert gate["open_share"] == 0.5
    assert gate["test_open"] == 2


def test_missing_signal_fails():
    expressions = gate_duty.parse_signal_table("u_unit.load\nu_unit.no_such_signal & u_unit.load\n")
    with pytest.raises(DutyError, match="no signal u_unit.no_such_signal"):
        measure(expressions)


def test_bit_outside_signal_fails():
    with pytest.raises(DutyError, match="outside"):
        measure(gate_duty.parse_signal_table("u_unit.count[2]\n"))


def test_unparsed_signal_line_fails():
    with pytest.raises(DutyError, match="signals:2"):
        gate_duty.parse_signal_table("u_unit.load\nu_unit.load + 1\n")
    with pytest.raises(DutyError, match="signals:1"):
        gate_duty.parse_signal_table("(u_unit.load & u_unit.test_enable\n")


def test_register_missing_from_dump_fails():
    header = HEADER.replace("   $var wire 2 ' count [1:0] $end\n", "")
    with pytest.raises(DutyError, match="unit.count"):
        measure(header=header)


def test_unparsed_dump_line_fails():
    with pytest.raises(DutyError, match="cannot read"):
        measure(changes=CHANGES.replace("#20\n", "#20\n?garbage\n"))


def test_dump_without_edges_fails():
    with pytest.raises(DutyError, match="no rising edge"):
        measure(changes="#0\n0!\n0\"\n")


# ---------------------------------------------------------------- gating check
GATES = [
    {"gate": "u_unit.u_gate", "open_share": 0.50, "unknown": 0},
    {"gate": "u_unit.u_new_gate", "open_share": 0.10, "unknown": 0},
    {"gate": "u_unit.u_old_gate", "open_share": 0.90, "unknown": 0},
]


def verdicts(limits, reference=("u_unit.u_gate", "u_unit.u_old_gate"), tolerance=0.5):
    rows = gate_duty.judge(GATES, limits, set(reference), tolerance)
    return {row[0]: row[3] for row in rows}


def test_check_passes_within_limits():
    result = verdicts({"u_unit.u_gate": 50.0, "u_unit.u_new_gate": 9.6})
    assert all(verdict.startswith("PASS") for verdict in result.values())
    assert result["u_unit.u_old_gate"] == "PASS existing gate, not limited"


def test_check_fails_above_limit():
    result = verdicts({"u_unit.u_gate": 49.4, "u_unit.u_new_gate": 10.0})
    assert result["u_unit.u_gate"] == "FAIL open share above its limit"


def test_check_fails_on_missing_gate():
    result = verdicts({"u_unit.u_gate": 50.0, "u_unit.u_new_gate": 10.0, "u_unit.u_gone_gate": 5.0})
    assert result["u_unit.u_gone_gate"] == "FAIL listed gate not in the design"


def test_check_fails_on_unlisted_new_gate():
    result = verdicts({"u_unit.u_gate": 50.0})
    assert result["u_unit.u_new_gate"] == "FAIL new gate without a limit"


def test_check_fails_on_unknown_enable():
    gates = [dict(GATES[0], unknown=3)]
    rows = gate_duty.judge(gates, {"u_unit.u_gate": 60.0}, {"u_unit.u_gate"}, 0.5)
    assert rows[0][3].startswith("FAIL enable unknown")


def test_limits_file():
    limits = gate_duty.parse_limits("# limits\nu_unit.u_gate   12.5\n\nu_unit.u_new_gate 3  # new\n")
    assert limits == {"u_unit.u_gate": 12.5, "u_unit.u_new_gate": 3.0}


@pytest.mark.parametrize("text", ["u_unit.u_gate\n", "u_unit.u_gate 12.5 %\n", "u_unit.u_gate twelve\n",
                                  "u_unit.u_gate 150\n", "u_unit.u_gate 1\nu_unit.u_gate 2\n", "# nothing\n"])
def test_unparsed_limits_fail(text):
    with pytest.raises(DutyError):
        gate_duty.parse_limits(text)


def test_unparsed_reference_fails():
    assert gate_duty.parse_reference("# gates\nu_unit.u_gate\n") == {"u_unit.u_gate"}
    with pytest.raises(DutyError, match="reference:2"):
        gate_duty.parse_reference("u_unit.u_gate\nu_unit.u_old_gate 5\n")


def test_committed_tables_parse():
    folder = pathlib.Path(__file__).resolve().parent / "gating"
    assert gate_duty.parse_limits((folder / "open_shares.txt").read_text())
    assert gate_duty.parse_reference((folder / "gates_2.0.txt").read_text())
    assert gate_duty.parse_signal_table((folder / "candidates_2.0.txt").read_text())
