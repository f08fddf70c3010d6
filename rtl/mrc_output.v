module mrc_output (
  input  wire        clk,
  input  wire        rst,
  input  wire        clear,
  input  wire        scan_en,

  input  wire        advance,
  input  wire        dec_valid,
  input  wire        dec_bit,
  input  wire [3:0]  dec_rel,
  input  wire        dec_erase,
  input  wire [12:0] beats_total,
  input  wire        abort,

  output reg         out_room,
  output reg  [47:0] m_axis_tdata,
  output reg         m_axis_tlast,
  output reg         m_axis_tvalid,
  input  wire        m_axis_tready,

  output wire        last_accepted,
  output reg         close_done,
  output reg         sector_formed
);

  reg        closing;
  reg        close_loaded;
  reg        sent_any;
  reg        last_sent;

  wire in_close = closing | abort;

  // packer
  reg  [2:0]  lane;
  reg  [6:0]  pack_bit;
  reg  [6:0]  pack_erase;
  reg  [27:0] pack_rel;

  wire take       = advance & dec_valid & ~sector_formed & ~in_close;
  wire push       = take & (lane == 3'd7);
  wire pack_clear = clear | abort;
  wire pack_clock;

  wire [7:0]  beat_bit   = {dec_bit, pack_bit};
  wire [7:0]  beat_erase = {dec_erase, pack_erase};
  wire [31:0] beat_rel   = {dec_rel, pack_rel};

  mrc_clock_gate u_pack_gate (
    .clk     (clk),
    .enable  (take),
    .rst     (rst),
    .clear   (pack_clear),
    .scan_en (scan_en),
    .gclk    (pack_clock)
  );

  always @(posedge pack_clock) begin
    if (rst | pack_clear) begin
      lane       <= 3'd0;
      pack_bit   <= 7'd0;
      pack_erase <= 7'd0;
      pack_rel   <= 28'd0;
    end else if (take) begin
      lane       <= lane + 3'd1;
      pack_bit   <= beat_bit[7:1];
      pack_erase <= beat_erase[7:1];
      pack_rel   <= beat_rel[31:4];
    end
  end

  // beat count
  reg  [12:0] beats_formed;

  wire last_beat = (beats_formed == beats_total - 13'd1);
  wire count_clock;

  mrc_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (push),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (count_clock)
  );

  always @(posedge count_clock) begin
    if (rst | clear) begin
      beats_formed  <= 13'd0;
      sector_formed <= 1'b0;
    end else if (push) begin
      beats_formed  <= beats_formed + 13'd1;
      sector_formed <= last_beat;
    end
  end

  // beat buffer behind the port register
  wire [48:0] entries [0:2];
  reg  [1:0]  write_pointer;
  reg  [1:0]  read_pointer;
  reg  [1:0]  fill;

  wire        accept   = m_axis_tvalid & m_axis_tready;
  wire        out_free = ~m_axis_tvalid | m_axis_tready;
  wire        pop      = out_free & (fill != 2'd0) & ~in_close;
  wire [48:0] head     = (read_pointer == 2'd0) ? entries[0] : (read_pointer == 2'd1) ? entries[1] : entries[2];

  genvar i;
  generate
    for (i = 0; i < 3; i = i + 1) begin : g_entry
      reg  [48:0] entry;
      wire        entry_enable = push & (write_pointer == i);
      wire        entry_clock;

      assign entries[i] = entry;

      mrc_clock_gate u_gate (
        .clk     (clk),
        .enable  (entry_enable),
        .rst     (rst),
        .clear   (1'b0),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always @(posedge entry_clock) begin
        if (rst)
          entry <= 49'd0;
        else if (entry_enable)
          entry <= {last_beat, beat_rel, beat_erase, beat_bit};
      end
    end
  endgenerate

  wire pointer_enable = push | pop;
  wire pointer_clock;

  mrc_clock_gate u_pointer_gate (
    .clk     (clk),
    .enable  (pointer_enable),
    .rst     (rst),
    .clear   (pack_clear),
    .scan_en (scan_en),
    .gclk    (pointer_clock)
  );

  always @(posedge pointer_clock) begin
    if (rst | pack_clear) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      fill          <= 2'd0;
    end else if (pointer_enable) begin
      if (push)
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      if (pop)
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      if (push & ~pop)
        fill <= fill + 2'd1;
      else if (pop & ~push)
        fill <= fill - 2'd1;
    end
  end

  // abort closing
  wire sent_now   = sent_any | accept;
  wire last_now   = last_sent | (accept & m_axis_tlast);
  wire wait_offer = in_close & ~close_loaded;
  wire load_close = wait_offer & out_free & sent_now & ~last_now;
  wire close_end  = (wait_offer & out_free & ~(sent_now & ~last_now)) | (close_loaded & accept);

  assign last_accepted = accept & m_axis_tlast & ~in_close & ~close_loaded;

  wire close_enable = abort | closing | accept | close_done;
  wire close_clock;

  mrc_clock_gate u_close_gate (
    .clk     (clk),
    .enable  (close_enable),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (close_clock)
  );

  always @(posedge close_clock) begin
    if (rst | clear) begin
      closing      <= 1'b0;
      close_loaded <= 1'b0;
      close_done   <= 1'b0;
      sent_any     <= 1'b0;
      last_sent    <= 1'b0;
    end else if (close_enable) begin
      close_done <= close_end;
      if (close_end) begin
        closing      <= 1'b0;
        close_loaded <= 1'b0;
      end else begin
        if (abort)
          closing <= 1'b1;
        if (load_close)
          close_loaded <= 1'b1;
      end
      if (accept) begin
        sent_any  <= 1'b1;
        last_sent <= last_now;
      end
    end
  end

  // port register, held until accepted and withdrawn only by reset
  // The register reloads whenever it is free, so that m_axis_tready reaches only that enable. The
  // clock gate opens only when a beat can change.
  wire        valid_next  = in_close ? load_close : (fill != 2'd0);
  wire        last_next   = in_close | head[48];
  wire [47:0] data_next   = in_close ? {32'd0, 8'hff, 8'h00} : head[47:0];
  wire        port_enable = out_free & (m_axis_tvalid | (fill != 2'd0) | in_close);
  wire        port_clock;

  mrc_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (port_enable),
    .rst     (rst),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (port_clock)
  );

  always @(posedge port_clock) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tdata  <= 48'd0;
    end else if (out_free) begin
      m_axis_tvalid <= valid_next;
      m_axis_tlast  <= last_next;
      m_axis_tdata  <= data_next;
    end
  end

  // room for two more beats, counting the port register
  // An acceptance in this cycle is left out, so that m_axis_tready does not reach the flop.
  wire [2:0] held_next   = {1'b0, fill} + {2'b00, m_axis_tvalid} + {2'b00, push};
  wire       formed_next = sector_formed | (push & last_beat);

  always @(posedge clk) begin
    if (rst)
      out_room <= 1'b0;
    else
      out_room <= (held_next <= 3'd2) & ~formed_next & ~in_close & ~clear;
  end

endmodule
