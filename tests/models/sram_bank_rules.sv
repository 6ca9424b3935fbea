// Pin-level checks of the compact derivative's bank rules, bound into every instance of the
// SRAM macro's model, so that they act in RTL and gate-level simulations alike (the
// specification, section "Compact derivative", "Bank mapping"). At the macro's pins two of the
// line memory's three rules show:
//   - no word address past 426 on a selected edge;
//   - no rising edge on a bank in the core clock cycle that follows its read, when its capture
//     flops load. A step after one or more stall cycles is not seen at the pins, so a bank
//     edge on a capture step that follows stalls is left to the RTL's assertion and to the
//     proof of the netlist against the RTL.
// One access per bank per step has no form at the pins (port 0 takes one address an edge) and
// is left to the RTL's assertion and the proof. The checks act once rst_n has been seen low and
// then high for four core clock edges, and never while rst_n is low or scan_en high. The
// block's clock, reset and scan enable are read by upward reference to its ports.
module sram_bank_rules #(
  parameter int LAST_WORD = 426
) (
  input logic       clk0,
  input logic       csb0,
  input logic       web0,
  input logic [8:0] addr0
);

  realtime last_edge;
  realtime period;
  realtime read_time;
  bit      reset_seen;
  int      released;
  bit      read_before;

  initial begin
    last_edge   = 0;
    period      = 0;
    read_time   = 0;
    reset_seen  = 0;
    released    = 0;
    read_before = 0;
  end

  always @(posedge romansh_vse.clk) begin
    if (last_edge > 0)
      period = $realtime - last_edge;
    last_edge = $realtime;
    if (romansh_vse.rst_n !== 1'b1) begin
      reset_seen = 1;
      released   = 0;
    end else if (reset_seen && released < 4) begin
      released = released + 1;
    end
  end

  wire armed = reset_seen && released >= 4 && romansh_vse.rst_n === 1'b1 && romansh_vse.scan_en === 1'b0;

  always @(posedge clk0) begin
    if (armed && csb0 === 1'b0) begin
      bank_word_in_ring: assert (addr0 <= 9'(LAST_WORD))
        else $error("bank rules: %m selected at word %0d, past %0d", addr0, LAST_WORD);
    end
    if (armed && read_before && period > 0) begin
      bank_no_edge_after_read: assert ($realtime - read_time > 1.5 * period)
        else $error("bank rules: %m clocked %0.3f ns after its read, in the capture cycle",
                    $realtime - read_time);
    end
    read_before = armed && csb0 === 1'b0 && web0 === 1'b1;
    read_time   = $realtime;
  end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_bank_rules u_bank_rules (
  .clk0 (clk0),
  .csb0 (csb0),
  .web0 (web0),
  .addr0(addr0)
);
