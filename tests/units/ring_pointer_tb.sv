// Ring pointers of the compact line memory, started from every write-pointer state without a reset
`timescale 1ns / 1ps

module ring_pointer_tb;

  localparam int RING        = 1281;
  localparam int LAST_WORD   = 426;
  localparam int RECOVERY    = 3;
  localparam int LEGAL_STEPS = 1300;
  localparam int SHOWN       = 20;

  logic clk = 1'b0;

  always #6.6665 clk = ~clk;

  // Line memory
  logic        rst        = 1'b1;
  logic        step       = 1'b0;
  logic        mem_access = 1'b0;
  logic [27:0] live       = '0;
  logic [1:0]  marks      = '0;
  logic [7:0]  read_depth;
  logic [29:0] stored_word;

  vse_line_memory u_dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .step       (step),
    .mem_access (mem_access),
    .col        (11'd0),
    .live       (live),
    .write_marks(marks),
    .read_depth (read_depth),
    .stored_word(stored_word)
  );

  // Errors
  int errors = 0;
  int start_bank;
  int start_word;

  function automatic void fail(string text);
    errors++;
    if (errors <= SHOWN)
      $display("ERROR at %0t ps, start bank %0d, word %0d: %s", $time, start_bank, start_word, text);
  endfunction

  // Checks on every edge
  // Both bank rules hold from the first memory step of every state. The ring order and the
  // word range are checked from the first memory step in the ring on.
  bit         checking      = 1'b0;
  logic [2:0] last_read     = '0;
  int         memory_steps  = 0;
  int         ring_steps    = 0;
  int         entry_step    = -1;
  int         entry_address = -1;
  int         last_address  = -1;
  longint     checked_steps  = 0;
  longint     checked_cycles = 0;

  always @(posedge clk) begin
    int address;
    int read_address;
    if (checking)
      checked_cycles++;
    if (checking && step) begin
      if ((last_read & u_dut.bank_enable) != '0)
        fail($sformatf("banks %b enabled on the step after their read", last_read & u_dut.bank_enable));
      if (mem_access) begin
        if (u_dut.read_bank == u_dut.write_bank)
          fail($sformatf("read and write bank %0d", u_dut.read_bank));
        if ((u_dut.read_hit & u_dut.write_hit) != '0)
          fail($sformatf("banks %b read and written", u_dut.read_hit & u_dut.write_hit));

        if (u_dut.write_bank <= 2 && u_dut.write_word <= LAST_WORD) begin
          address = 3 * u_dut.write_word + u_dut.write_bank;
          read_address = 3 * u_dut.read_word + u_dut.read_bank;
          if (entry_step < 0) begin
            entry_step = memory_steps;
            entry_address = address;
            $asserton(0, ring_pointer_tb.u_dut);
          end
          else if (address != (last_address + 1) % RING) begin
            fail($sformatf("ring address %0d follows %0d", address, last_address));
          end
          if (read_address != (address + 5) % RING)
            fail($sformatf("read at ring address %0d, write at %0d", read_address, address));
          for (int b = 0; b < 3; b++)
            if (u_dut.bank_enable[b] && u_dut.bank_address[b] > LAST_WORD)
              fail($sformatf("bank %0d at word %0d", b, u_dut.bank_address[b]));
          last_address = address;
          ring_steps++;
        end
        else if (entry_step >= 0) begin
          fail($sformatf("bank %0d, word %0d after %0d memory steps in the ring", u_dut.write_bank,
                         u_dut.write_word, ring_steps));
        end
        else if (memory_steps >= RECOVERY) begin
          fail($sformatf("not in the ring after %0d memory steps: bank %0d, word %0d", memory_steps,
                         u_dut.write_bank, u_dut.write_word));
        end
        memory_steps++;
        checked_steps++;
      end
      last_read = mem_access ? u_dut.read_hit : '0;
    end
  end

  // Steps
  // Memory steps with a drain step every seventh cycle and a stall every eleventh, so that
  // the capture of a read also comes after drain steps and stalls.
  int cycle = 0;

  task automatic next_cycle(input bit drain);
    @(negedge clk);
    cycle++;
    step = drain || cycle % 11 != 5;
    mem_access = step && !drain && cycle % 7 != 3;
    live = 28'(cycle);
    marks = 2'(cycle);
  endtask

  // States
  int in_ring  = 0;
  int at_start = 0;
  int at_next  = 0;
  int farthest = 0;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (8) next_cycle(1'b0);

    for (start_bank = 0; start_bank < 4; start_bank++) begin
      for (start_word = 0; start_word < 512; start_word++) begin
        // A drain step clears the read flags, so the first step of the new state follows no read.
        next_cycle(1'b1);
        @(negedge clk);
        step = 1'b0;
        mem_access = 1'b0;
        force u_dut.write_bank = 2'(start_bank);
        force u_dut.write_word = 9'(start_word);
        release u_dut.write_bank;
        release u_dut.write_word;

        // Writes past word 426 are expected until the pointer is in the ring, where the RTL's
        // word_in_ring assertion would fire, so the line memory's assertions are off until then.
        if (start_word > LAST_WORD)
          $assertoff(0, ring_pointer_tb.u_dut);
        last_read = '0;
        memory_steps = 0;
        ring_steps = 0;
        entry_step = -1;
        entry_address = -1;
        checking = 1'b1;
        while (ring_steps < LEGAL_STEPS && memory_steps <= RECOVERY + LEGAL_STEPS)
          next_cycle(1'b0);
        @(negedge clk);
        checking = 1'b0;
        $asserton(0, ring_pointer_tb.u_dut);

        if (entry_step < 0) begin
          fail("never in the ring");
        end
        else begin
          if (start_word > LAST_WORD && entry_address != 0)
            fail($sformatf("in the ring at address %0d", entry_address));
          if (entry_step == 0)
            in_ring++;
          else if (entry_address == 0)
            at_start++;
          else
            at_next++;
          if (entry_step > farthest)
            farthest = entry_step;
        end
      end
    end

    $display("%0d states in the ring at the start, %0d enter it at bank 0, word 0 and %0d elsewhere, within %0d memory steps; each then %0d memory steps in the ring",
             in_ring, at_start, at_next, farthest, LEGAL_STEPS);
    $display("%0d memory steps and %0d clk cycles checked, %0d errors", checked_steps, checked_cycles, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
