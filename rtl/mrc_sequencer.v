module mrc_sequencer (
  input  wire               clk,
  input  wire               rst,
  input  wire               scan_en,

  input  wire               cmd_start,
  input  wire               cmd_abort,
  input  wire [5:0]         windows,

  output reg                clear,
  output reg                start,
  output reg                abort,
  output reg                busy,
  output reg                discard,
  output reg                ev_done,

  output wire               ready_all,
  output wire               load_permit,
  output wire               load_half,
  input  wire               window_done,

  output wire               step_valid,
  output wire               step_flush,
  output wire [7:0]         step_addr,
  input  wire               pass_wr_en,
  input  wire [7:0]         pass_wr_addr,

  input  wire               buffer_free,
  output wire               combine_read,
  output wire [7:0]         combine_addr,
  output reg                word_valid,
  output wire               drain,

  input  wire               last_accepted,
  input  wire               close_done,
  input  wire               sector_formed
);

  // frame slot
  reg [2:0] slot;

  always @(posedge clk) begin
    if (rst)
      slot <= 3'd0;
    else
      slot <= slot + 3'd1;
  end

  wire slot_zero = (slot == 3'd0);

  // commands
  wire abort_take = cmd_abort & busy & ~discard & ~last_accepted & ~ev_done;
  wire start_take = cmd_start & ~busy;

  always @(posedge clk) begin
    if (rst) begin
      clear   <= 1'b0;
      start   <= 1'b0;
      abort   <= 1'b0;
      ev_done <= 1'b0;
    end else begin
      clear   <= start_take | abort_take;
      start   <= start_take;
      abort   <= abort_take;
      ev_done <= last_accepted;
    end
  end

  // sector state
  wire state_enable = start | abort | ev_done | close_done;
  wire state_clock;

  mrc_clock_gate u_state_gate (
    .clk     (clk),
    .enable  (state_enable),
    .rst     (rst),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (state_clock)
  );

  always @(posedge state_clock) begin
    if (rst) begin
      busy    <= 1'b0;
      discard <= 1'b0;
    end else if (state_enable) begin
      if (start)
        busy <= 1'b1;
      else if (ev_done | close_done)
        busy <= 1'b0;
      if (start)
        discard <= 1'b0;
      else if (abort)
        discard <= 1'b1;
    end
  end

  wire running = busy & ~discard;

  // sector progress
  reg  [5:0] load_window;
  reg  [1:0] half_free;
  reg  [6:0] combine_word;
  reg  [5:0] combine_window;
  reg        combine_done;
  reg  [1:0] body_ready;
  reg  [1:0] tail_ready;

  // halves
  wire combine_half = combine_window[0];
  wire release_half = combine_read & (combine_word == 7'd127);
  wire all_loaded   = (load_window == windows);

  assign load_half = load_window[0];

  wire load_enable = window_done | release_half;
  wire load_clock;

  mrc_clock_gate u_load_gate (
    .clk     (clk),
    .enable  (load_enable),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (load_clock)
  );

  always @(posedge load_clock) begin
    if (rst | clear) begin
      load_window <= 6'd0;
      half_free   <= 2'b11;
    end else if (load_enable) begin
      if (window_done)
        load_window <= load_window + 6'd1;
      if (window_done)
        half_free[load_half] <= 1'b0;
      if (release_half)
        half_free[combine_half] <= 1'b1;
    end
  end

  // pass steps
  // Steps 128 and 129 flush the sector's last window. Their address runs on into the other half, so
  // that the pass writes words 126 and 127 two steps later.
  reg       pass_active;
  reg       pass_half;
  reg       pass_last;
  reg [7:0] step_index;

  wire pass_enable = window_done | pass_active;
  wire step_end    = (step_index == 8'd129) | ((step_index == 8'd127) & ~pass_last);

  assign step_valid = pass_active & ~slot_zero;
  assign step_flush = step_index[7];
  assign step_addr  = {pass_half ^ step_index[7], step_index[6:0]};

  wire pass_clock;

  mrc_clock_gate u_pass_gate (
    .clk     (clk),
    .enable  (pass_enable),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (pass_clock)
  );

  always @(posedge pass_clock) begin
    if (rst | clear) begin
      pass_active <= 1'b0;
      pass_half   <= 1'b0;
      pass_last   <= 1'b0;
      step_index  <= 8'd0;
    end else if (pass_enable) begin
      if (window_done) begin
        pass_active <= 1'b1;
        pass_half   <= load_half;
        pass_last   <= (load_window == windows - 6'd1);
        step_index  <= 8'd0;
      end else if (step_valid) begin
        step_index <= step_index + 8'd1;
        if (step_end)
          pass_active <= 1'b0;
      end
    end
  end

  // load permission
  // The permission is registered into s_axis_tready and a beat is written one cycle after it is
  // accepted, so slot 6 is left out to keep slot 0 free.
  assign ready_all   = abort | (discard & ~start);
  assign load_permit = running & ~clear & ~all_loaded & half_free[load_half] & ~pass_active & ~window_done & (slot != 3'd6);

  // window tail tracking
  wire body_write   = pass_wr_en & (pass_wr_addr[6:0] == 7'd125);
  wire tail_write   = pass_wr_en & (pass_wr_addr[6:0] == 7'd127);
  wire ready_enable = body_write | tail_write | release_half;
  wire ready_clock;

  mrc_clock_gate u_ready_gate (
    .clk     (clk),
    .enable  (ready_enable),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (ready_clock)
  );

  always @(posedge ready_clock) begin
    if (rst | clear) begin
      body_ready <= 2'b00;
      tail_ready <= 2'b00;
    end else if (ready_enable) begin
      if (body_write)
        body_ready[pass_wr_addr[7]] <= 1'b1;
      if (tail_write)
        tail_ready[pass_wr_addr[7]] <= 1'b1;
      if (release_half) begin
        body_ready[combine_half] <= 1'b0;
        tail_ready[combine_half] <= 1'b0;
      end
    end
  end

  // combine reads in slot 0
  wire tail_word = (combine_word[6:1] == 6'h3f);
  wire available = running & ~combine_done & (tail_word ? tail_ready[combine_half] : body_ready[combine_half]);

  assign combine_read = slot_zero & buffer_free & available & ~clear;
  assign combine_addr = {combine_half, combine_word};

  wire combine_clock;

  mrc_clock_gate u_combine_gate (
    .clk     (clk),
    .enable  (combine_read),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (combine_clock)
  );

  always @(posedge combine_clock) begin
    if (rst | clear) begin
      combine_word   <= 7'd0;
      combine_window <= 6'd0;
      combine_done   <= 1'b0;
    end else if (combine_read) begin
      combine_word <= combine_word + 7'd1;
      if (release_half) begin
        combine_window <= combine_window + 6'd1;
        if (combine_window == windows - 6'd1)
          combine_done <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst | clear)
      word_valid <= 1'b0;
    else
      word_valid <= combine_read;
  end

  // fillers run until the output holds the last beat
  assign drain = combine_done & ~sector_formed;

endmodule
