// Pin-level checks of the compact derivative's bank rules, bound into every instance of the
// SRAM macro's model, so that they act in every run that sign-off makes of the derivative, RTL
// and gate-level alike (the specification, section "Compact derivative", "Bank mapping"). At
// the macro's pins two of the line memory's three rules show:
//   - no selected edge at a word address past 426;
//   - no selected edge in the core clock cycle that follows a read of the bank, when its
//     capture flops load. A capture step that follows stalls is not seen at the pins, so a
//     bank access on such a step is left to the RTL's assertion and to the proof of the
//     netlist against the RTL.
// One access per bank per step has no form at the pins (port 0 takes one address an edge) and
// is left to the RTL's assertion and the proof. The checker sees only the macro's pins. It
// takes the core clock period as the shortest time between two edges of the bank's clock, and
// it acts once the bank has had twelve edges in a row one period apart without a selection,
// which only a core reset gives (the bank's clock gate is then open in every cycle with no
// access), so that nothing is judged from the random state before the reset has acted. A core
// reset's own edges select nothing, so they are never judged. The checker is for functional
// runs: in scan shift the gates are open and the pins carry shifted state.

module sram_bank_rules #(
  parameter int LAST_WORD = 426
) (
  input logic       clk0,
  input logic       csb0,
  input logic       web0,
  input logic [8:0] addr0
);

  localparam int IDLE_EDGES = 12;

  realtime last_edge;
  realtime period;
  realtime read_time;
  int      idle_run;
  bit      armed;
  bit      read_before;

  initial begin
    last_edge   = 0;
    period      = 0;
    read_time   = 0;
    idle_run    = 0;
    armed       = 0;
    read_before = 0;
  end

  always @(posedge clk0) begin
    if (last_edge > 0 && (period == 0 || $realtime - last_edge < period))
      period = $realtime - last_edge;
    if (csb0 === 1'b1 && last_edge > 0 && $realtime - last_edge < 1.5 * period)
      idle_run = idle_run + 1;
    else
      idle_run = 0;
    if (idle_run >= IDLE_EDGES)
      armed = 1;
    if (armed && csb0 === 1'b0) begin
      bank_word_in_ring: assert (addr0 <= 9'(LAST_WORD))
        else $error("bank rules: %m selected at word %0d, past %0d", addr0, LAST_WORD);
      if (read_before)
        bank_no_access_after_read: assert ($realtime - read_time > 1.5 * period)
          else $error("bank rules: %m selected %0.3f ns after its read, in the capture cycle",
                      $realtime - read_time);
    end
    if (csb0 === 1'b0) begin
      read_before = armed && web0 === 1'b1;
      read_time   = $realtime;
    end
    last_edge = $realtime;
  end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_bank_rules u_bank_rules (
  .clk0 (clk0),
  .csb0 (csb0),
  .web0 (web0),
  .addr0(addr0)
);
