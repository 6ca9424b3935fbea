// Drives romansh_vse with the inputs that port_inputs wrote in another run, for cycle_compare.py
`timescale 1ns / 1ps

module port_replay;

  logic        clk;
  logic        rst_n;
  logic        left_valid;
  logic        left_ready;
  logic [9:0]  left_y;
  logic [9:0]  left_c;
  logic [7:0]  left_depth;
  logic        left_eol;
  logic        left_eof;
  logic        right_valid;
  logic        right_ready;
  logic [9:0]  right_y;
  logic [9:0]  right_c;
  logic [7:0]  right_depth;
  logic        right_eol;
  logic        right_eof;
  logic        out_valid;
  logic        out_ready;
  logic [9:0]  out_y;
  logic [9:0]  out_c;
  logic        out_hole;
  logic        out_eol;
  logic        out_eof;
  logic        clk_reg;
  logic        rst_reg_n;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  romansh_vse dut (.*);

  // Changes of one instant are made in their recorded order, without a wait between them.
  initial begin
    string       path;
    string       name;
    int          file;
    int          line;
    longint      at;
    longint      now;
    logic [31:0] value;

    if (!$value$plusargs("port_replay=%s", path)) begin
      $display("REPLAY FAIL no +port_replay=FILE");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("REPLAY FAIL cannot read %s", path);
      $fatal(1);
    end

    line = 0;
    forever begin
      if ($fscanf(file, "%d %s %b\n", at, name, value) != 3) begin
        $display("REPLAY FAIL %s:%0d: unparsed line or no end line", path, line + 1);
        $fatal(1);
      end
      line++;
      now = longint'($realtime * 1000.0);
      if (at < now) begin
        $display("REPLAY FAIL %s:%0d: time %0d ps lies before %0d ps", path, line, at, now);
        $fatal(1);
      end
      if (at > now)
        #((at - now) * 1ps);
      case (name)
        "clk":         clk = value[0];
        "rst_n":       rst_n = value[0];
        "left_valid":  left_valid = value[0];
        "left_y":      left_y = value[9:0];
        "left_c":      left_c = value[9:0];
        "left_depth":  left_depth = value[7:0];
        "left_eol":    left_eol = value[0];
        "left_eof":    left_eof = value[0];
        "right_valid": right_valid = value[0];
        "right_y":     right_y = value[9:0];
        "right_c":     right_c = value[9:0];
        "right_depth": right_depth = value[7:0];
        "right_eol":   right_eol = value[0];
        "right_eof":   right_eof = value[0];
        "out_ready":   out_ready = value[0];
        "clk_reg":     clk_reg = value[0];
        "rst_reg_n":   rst_reg_n = value[0];
        "reg_req":     reg_req = value[0];
        "reg_write":   reg_write = value[0];
        "reg_addr":    reg_addr = value[7:0];
        "reg_wdata":   reg_wdata = value;
        "scan_en":     scan_en = value[0];
        "scan_in":     scan_in = value[8:0];
        "end": begin
          $display("REPLAY END %0d lines, %0d ps", line, at);
          $fclose(file);
          $finish;
        end
        default: begin
          $display("REPLAY FAIL %s:%0d: no input %s", path, line, name);
          $fatal(1);
        end
      endcase
    end
  end

endmodule
