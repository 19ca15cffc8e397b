`timescale 1ns/1ps

`ifndef SRAM_CLOCKS_DUT
`define SRAM_CLOCKS_DUT csie_tb.dut
`endif

function automatic string sram_phase_name(input logic [2:0] phase);
`ifdef SRAM_CLOCKS_PHASES
  case (phase)
    3'd0: return "idle";
    3'd1: return "accumulate";
    3'd2: return "beam";
    3'd3: return "delay";
    3'd4: return "report";
    default: return "readback";
  endcase
`else
  return "all";
`endif
endfunction

// occasion phase of the core, sampled at each clk edge together with the macro enables:
//   0 idle        sequencer state idle with the readback path empty, which covers configuration and the
//                 wait for the first beat
//   1 accumulate  sequencer state accumulate
//   2 beam        sequencer state beam
//   3 delay       sequencer state delay
//   4 report      sequencer state report
//   5 readback    sequencer state idle with a covariance read anywhere in the readback path (the request,
//                 its register, the chain head or the valid pipe), that is readback_idle low
// A read served in delay or report counts in that phase. An unknown state before reset counts as idle.
`ifdef SRAM_CLOCKS_PHASES
module sram_clock_phase (
  input logic       clk,
  input logic [2:0] core_state,
  input logic       readback_idle
);

  logic [2:0] phase;
  longint     cycles [6];
  int         report_index;

  always_comb begin
    case (core_state)
      3'd1, 3'd2, 3'd3, 3'd4: phase = core_state;
      default: phase = (readback_idle === 1'b0) ? 3'd5 : 3'd0;
    endcase
  end

  initial
    for (int index = 0; index < 6; index++)
      cycles[index] = 0;

  always @(posedge clk)
    cycles[phase]++;

  // the loop variable is declared outside the final block, so that %m names this instance and no loop scope
  final
    for (report_index = 0; report_index < 6; report_index++)
      $display("SRAM_PHASE %s cycles %0d %m", sram_phase_name(3'(report_index)), cycles[report_index]);

endmodule
`endif

module sram_pin_counter #(
  parameter string KIND = "ram",
  parameter string PIN = "clk"
) (
  input logic       pin,
  input logic       enable,
  input logic       core_clk,
  input logic [2:0] phase
);

`ifdef SRAM_CLOCKS_PHASES
  localparam int PHASES = 6;
`else
  localparam int PHASES = 1;
`endif

  longint cycles [PHASES];
  longint accesses [PHASES];
  longint unknown [PHASES];
  longint rises [PHASES];
  longint enabled_rises [PHASES];
  longint missed [PHASES];

  longint     rise_count = 0;
  longint     rises_seen = 0;
  bit         access_open = 1'b0;
  logic [2:0] access_phase = 3'd0;
  int         report_index;

  initial
    for (int index = 0; index < PHASES; index++) begin
      cycles[index] = 0;
      accesses[index] = 0;
      unknown[index] = 0;
      rises[index] = 0;
      enabled_rises[index] = 0;
      missed[index] = 0;
    end

  // only a step to 1 is a clock edge that the macro model acts on; a gated pin that goes from 0 to x is not
  always @(posedge pin)
    if (pin === 1'b1) begin
      rise_count++;
      rises[phase]++;
      if (enable === 1'b1) enabled_rises[phase]++;
    end

  always @(posedge core_clk) begin
    cycles[phase]++;
    if (enable === 1'b1) accesses[phase]++;
    else if (enable !== 1'b0) unknown[phase]++;
    access_open = enable === 1'b1;
    access_phase = phase;
  end

  // a gated pin rises with clk, in the same time step or later in the high half, so a missing rise is judged
  // at the falling edge
  always @(negedge core_clk) begin
    if (access_open && rise_count == rises_seen) missed[access_phase]++;
    rises_seen = rise_count;
    access_open = 1'b0;
  end

  // One line per phase, or one phase named all without SRAM_CLOCKS_PHASES. cycles, access and unknown count
  // clk edges with the enable at 1, 0 or neither. rises are split by the enable at the rise. The path is %m.
  final
    for (report_index = 0; report_index < PHASES; report_index++)
      $display("SRAM_CLOCKS %s %s %s cycles %0d access %0d unknown %0d rises %0d with_access %0d without_access %0d access_without_rise %0d %m",
               KIND, PIN, sram_phase_name(3'(report_index)), cycles[report_index], accesses[report_index],
               unknown[report_index], rises[report_index], enabled_rises[report_index],
               rises[report_index] - enabled_rises[report_index], missed[report_index]);

endmodule

// register file: both pins count against ren_in | wen_in, the enable of the clock gate planned for it
module sram_regfile_clocks (
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);

`ifdef SRAM_CLOCKS_PHASES
  wire [2:0] phase = `SRAM_CLOCKS_DUT.u_sram_clock_phase.phase;
`else
  wire [2:0] phase = 3'd0;
`endif
  wire core_clk = `SRAM_CLOCKS_DUT.clk;
  wire enable = ren_in | wen_in;

  sram_pin_counter #(.KIND("regfile"), .PIN("rclk")) u_rclk (
    .pin      (rclk),
    .enable   (enable),
    .core_clk (core_clk),
    .phase    (phase)
  );

  sram_pin_counter #(.KIND("regfile"), .PIN("wclk")) u_wclk (
    .pin      (wclk),
    .enable   (enable),
    .core_clk (core_clk),
    .phase    (phase)
  );

endmodule

module sram_ram_clocks (
  input logic clk,
  input logic ce_in
);

`ifdef SRAM_CLOCKS_PHASES
  wire [2:0] phase = `SRAM_CLOCKS_DUT.u_sram_clock_phase.phase;
`else
  wire [2:0] phase = 3'd0;
`endif
  wire core_clk = `SRAM_CLOCKS_DUT.clk;

  sram_pin_counter #(.KIND("ram"), .PIN("clk")) u_clk (
    .pin      (clk),
    .enable   (ce_in),
    .core_clk (core_clk),
    .phase    (phase)
  );

endmodule

bind fakeregfile_64x64 sram_regfile_clocks u_sram_clocks (
  .rclk   (rclk),
  .ren_in (ren_in),
  .wclk   (wclk),
  .wen_in (wen_in)
);

bind fakeram_256x128 sram_ram_clocks u_sram_clocks (
  .clk   (clk),
  .ce_in (ce_in)
);

`ifdef SRAM_CLOCKS_PHASES
bind csie sram_clock_phase u_sram_clock_phase (
  .clk           (clk),
  .core_state    (core_state),
  .readback_idle (readback_idle)
);
`endif
