module batten_mrc #(
  parameter N_READS = 4
) (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         fabric_clk,
  input  wire         fabric_rst_n,

  // samples in
  input  wire [63:0]  s_axis_tdata,
  input  wire [2:0]   s_axis_tuser,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,

  // decisions out
  output wire [47:0]  m_axis_tdata,
  output wire         m_axis_tlast,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,

  // register port
  input  wire         cfg_req,
  input  wire         cfg_we,
  input  wire [7:0]   cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output wire         cfg_ack,
  output wire [31:0]  cfg_rdata,

  // pass-through bus
  input  wire [287:0] pt_in,
  output wire [287:0] pt_out,

  // test
  input  wire         scan_en,
  input  wire [8:0]   scan_in,
  output wire [8:0]   scan_out
);

  localparam NDM = (N_READS + 3) / 4;
  localparam NWT = (N_READS + 1) / 2;

  // resets
  wire rst;
  wire fabric_rst;

  mrc_reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (rst)
  );

  mrc_reset_sync u_fabric_reset (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .rst   (fabric_rst)
  );

  // chains are stitched by the flow
  assign scan_out = 9'd0;

  // register port and configuration
  wire        acc_valid;
  wire        acc_we;
  wire [7:0]  acc_addr;
  wire [31:0] acc_wdata;
  wire [31:0] acc_rdata;

  wire                  cmd_start;
  wire                  cmd_abort;
  wire [N_READS-1:0]    read_en;
  wire [5:0]            windows;
  wire [1:0]            depth_sel;
  wire [10:0]           ta_thr;
  wire [11:0]           drop_thr;
  wire [3:0]            guard;
  wire [2:0]            wshift;
  wire [3:0]            rel_shift;
  wire [3:0]            rel_low;
  wire [15:0]           sector_erasures;
  wire [15:0]           sector_low_rel;
  wire [9:0]            err_thr;
  wire [3:0]            step_up;
  wire [3:0]            step_down;
  wire [3:0]            scale_init;
  wire [7:0]            wc0;
  wire [7:0]            wc1;
  wire [7:0]            wc2;
  wire [7:0]            pr0;
  wire [7:0]            pr1;
  wire [7:0]            pr2;
  wire [5:0]            h0;
  wire [5:0]            h1;
  wire [5:0]            h2;
  wire [5:0]            h3;
  wire [5:0]            h4;
  wire [10*N_READS-1:0] scale_acc;

  wire busy;
  wire discard;
  wire ev_done;
  wire abort;
  wire err_read;
  wire err_last;
  wire err_overrun;

  mrc_register_port u_register_port (
    .fabric_clk (fabric_clk),
    .fabric_rst (fabric_rst),
    .core_clk   (core_clk),
    .core_rst   (rst),
    .scan_en    (scan_en),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .acc_valid  (acc_valid),
    .acc_we     (acc_we),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_rdata  (acc_rdata)
  );

  mrc_registers #(
    .N_READS (N_READS)
  ) u_registers (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .acc_valid      (acc_valid),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .busy           (busy),
    .discard        (discard),
    .ev_done        (ev_done),
    .ev_aborted     (abort),
    .ev_err_read    (err_read),
    .ev_err_last    (err_last),
    .ev_err_overrun (err_overrun),
    .scale_acc      (scale_acc),
    .sector_erasures (sector_erasures),
    .sector_low_rel (sector_low_rel),
    .acc_rdata      (acc_rdata),
    .cmd_start      (cmd_start),
    .cmd_abort      (cmd_abort),
    .read_en        (read_en),
    .windows        (windows),
    .depth_sel      (depth_sel),
    .ta_thr         (ta_thr),
    .drop_thr       (drop_thr),
    .guard          (guard),
    .wshift         (wshift),
    .rel_shift      (rel_shift),
    .rel_low        (rel_low),
    .err_thr        (err_thr),
    .step_up        (step_up),
    .step_down      (step_down),
    .scale_init     (scale_init),
    .wc0            (wc0),
    .wc1            (wc1),
    .wc2            (wc2),
    .pr0            (pr0),
    .pr1            (pr1),
    .pr2            (pr2),
    .h0             (h0),
    .h1             (h1),
    .h2             (h2),
    .h3             (h3),
    .h4             (h4)
  );

  mrc_pass_through u_pass_through (
    .clk    (fabric_clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // sequencing
  wire        clear;
  wire        start;
  wire        ready_all;
  wire        load_permit;
  wire        load_half;
  wire        window_done;
  wire        step_valid;
  wire        step_flush;
  wire [7:0]  step_addr;
  wire        pass_wr_en;
  wire [7:0]  pass_wr_addr;
  wire        buffer_free;
  wire        combine_read;
  wire [7:0]  combine_addr;
  wire        word_valid;
  wire        drain;
  wire        last_accepted;
  wire        close_done;
  wire        sector_formed;

  mrc_sequencer u_sequencer (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cmd_start     (cmd_start),
    .cmd_abort     (cmd_abort),
    .windows       (windows),
    .clear         (clear),
    .start         (start),
    .abort         (abort),
    .busy          (busy),
    .discard       (discard),
    .ev_done       (ev_done),
    .ready_all     (ready_all),
    .load_permit   (load_permit),
    .load_half     (load_half),
    .window_done   (window_done),
    .step_valid    (step_valid),
    .step_flush    (step_flush),
    .step_addr     (step_addr),
    .pass_wr_en    (pass_wr_en),
    .pass_wr_addr  (pass_wr_addr),
    .buffer_free   (buffer_free),
    .combine_read  (combine_read),
    .combine_addr  (combine_addr),
    .word_valid    (word_valid),
    .drain         (drain),
    .last_accepted (last_accepted),
    .close_done    (close_done),
    .sector_formed (sector_formed)
  );

  // sample input
  wire [N_READS-1:0] load_we;
  wire [7:0]         load_addr;
  wire [63:0]        load_data;

  mrc_input #(
    .N_READS (N_READS)
  ) u_input (
    .clk           (core_clk),
    .rst           (rst),
    .clear         (clear),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .read_en       (read_en),
    .discard       (discard),
    .ready_all     (ready_all),
    .load_permit   (load_permit),
    .load_half     (load_half),
    .load_we       (load_we),
    .load_addr     (load_addr),
    .load_data     (load_data),
    .window_done   (window_done),
    .err_read      (err_read),
    .err_last      (err_last),
    .err_overrun   (err_overrun)
  );

  // sample buffers
  // Slot 0 is the combiner's on every SRAM, and loading and the pass share slots 1 to 7 without
  // overlap. The access enables below are therefore exclusive and the address is an AND-OR.
  wire [64*N_READS-1:0] sample_rdata;
  wire                  pass_read = step_valid & ~step_flush;

  genvar r;
  generate
    for (r = 0; r < N_READS; r = r + 1) begin : g_sample
      wire       combine_ce = combine_read & read_en[r];
      wire       pass_ce    = pass_read & read_en[r];
      wire       ce         = combine_ce | load_we[r] | pass_ce;
      wire [7:0] addr       = ({8{combine_ce}} & combine_addr) | ({8{load_we[r]}} & load_addr) | ({8{pass_ce}} & step_addr);

      mrc_sram u_sram (
        .clk     (core_clk),
        .rst     (rst),
        .scan_en (scan_en),
        .ce      (ce),
        .we      (load_we[r]),
        .addr    (addr),
        .wdata   (load_data),
        .rdata   (sample_rdata[64*r +: 64])
      );
    end
  endgenerate

  // defect maps and weights
  wire [64*NDM-1:0] defect_wdata;
  wire [64*NDM-1:0] defect_rdata;
  wire [64*NWT-1:0] weight_wdata;
  wire [64*NWT-1:0] weight_rdata;
  wire [4*NDM-1:0]  defect_reads = {{(4*NDM-N_READS){1'b0}}, read_en};
  wire [2*NWT-1:0]  weight_reads = {{(2*NWT-N_READS){1'b0}}, read_en};
  wire [7:0]        table_addr   = pass_wr_en ? pass_wr_addr : combine_addr;

  genvar m;
  generate
    for (m = 0; m < NDM; m = m + 1) begin : g_defect
      wire ce = (combine_read | pass_wr_en) & (|defect_reads[4*m +: 4]);

      mrc_sram u_sram (
        .clk     (core_clk),
        .rst     (rst),
        .scan_en (scan_en),
        .ce      (ce),
        .we      (pass_wr_en),
        .addr    (table_addr),
        .wdata   (defect_wdata[64*m +: 64]),
        .rdata   (defect_rdata[64*m +: 64])
      );
    end

    for (m = 0; m < NWT; m = m + 1) begin : g_weight
      wire ce = (combine_read | pass_wr_en) & (|weight_reads[2*m +: 2]);

      mrc_sram u_sram (
        .clk     (core_clk),
        .rst     (rst),
        .scan_en (scan_en),
        .ce      (ce),
        .we      (pass_wr_en),
        .addr    (table_addr),
        .wdata   (weight_wdata[64*m +: 64]),
        .rdata   (weight_rdata[64*m +: 64])
      );
    end
  endgenerate

  // scan and weight pass
  mrc_pass #(
    .N_READS (N_READS)
  ) u_pass (
    .clk          (core_clk),
    .rst          (rst),
    .clear        (clear),
    .scan_en      (scan_en),
    .step_valid   (step_valid),
    .step_flush   (step_flush),
    .step_addr    (step_addr),
    .sample_rdata (sample_rdata),
    .read_en      (read_en),
    .ta_thr       (ta_thr),
    .drop_thr     (drop_thr),
    .guard        (guard),
    .wshift       (wshift),
    .wr_en        (pass_wr_en),
    .wr_addr      (pass_wr_addr),
    .defect_wdata (defect_wdata),
    .weight_wdata (weight_wdata)
  );

  // combine and detect
  wire       advance;
  wire       out_room;
  wire       tent_valid;
  wire       tent_bit;
  wire       y_valid;
  wire [7:0] y;
  wire [3:0] y_rel;
  wire       y_erase;
  wire       y_filler;

  mrc_combiner #(
    .N_READS (N_READS)
  ) u_combiner (
    .clk          (core_clk),
    .rst          (rst),
    .clear        (clear),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .sample_rdata (sample_rdata),
    .defect_rdata (defect_rdata),
    .weight_rdata (weight_rdata),
    .drain        (drain),
    .out_room     (out_room),
    .tent_valid   (tent_valid),
    .tent_bit     (tent_bit),
    .read_en      (read_en),
    .rel_shift    (rel_shift),
    .err_thr      (err_thr),
    .step_up      (step_up),
    .step_down    (step_down),
    .scale_init   (scale_init),
    .pr0          (pr0),
    .pr1          (pr1),
    .pr2          (pr2),
    .buffer_free  (buffer_free),
    .advance      (advance),
    .y_valid      (y_valid),
    .y            (y),
    .y_rel        (y_rel),
    .y_erase      (y_erase),
    .y_filler     (y_filler),
    .scale_acc    (scale_acc)
  );

  wire       z_valid;
  wire [7:0] z;
  wire [3:0] z_g;
  wire [3:0] z_rel;
  wire       z_erase;
  wire       z_filler;

  mrc_whiten u_whiten (
    .clk        (core_clk),
    .rst        (rst),
    .clear      (clear),
    .scan_en    (scan_en),
    .advance    (advance),
    .in_valid   (y_valid),
    .in_y       (y),
    .in_rel     (y_rel),
    .in_erase   (y_erase),
    .in_filler  (y_filler),
    .c0         (wc0),
    .c1         (wc1),
    .c2         (wc2),
    .out_valid  (z_valid),
    .out_z      (z),
    .out_g      (z_g),
    .out_rel    (z_rel),
    .out_erase  (z_erase),
    .out_filler (z_filler)
  );

  wire       dec_valid;
  wire       dec_bit;
  wire [3:0] dec_rel;
  wire       dec_erase;

  mrc_viterbi u_viterbi (
    .clk        (core_clk),
    .rst        (rst),
    .clear      (clear),
    .scan_en    (scan_en),
    .advance    (advance),
    .in_valid   (z_valid),
    .in_z       (z),
    .in_g       (z_g),
    .in_rel     (z_rel),
    .in_erase   (z_erase),
    .in_filler  (z_filler),
    .h0         (h0),
    .h1         (h1),
    .h2         (h2),
    .h3         (h3),
    .h4         (h4),
    .depth_sel  (depth_sel),
    .dec_valid  (dec_valid),
    .dec_bit    (dec_bit),
    .dec_rel    (dec_rel),
    .dec_erase  (dec_erase),
    .tent_valid (tent_valid),
    .tent_bit   (tent_bit)
  );

  // decision output
  mrc_output u_output (
    .clk           (core_clk),
    .rst           (rst),
    .clear         (start),
    .scan_en       (scan_en),
    .advance       (advance),
    .dec_valid     (dec_valid),
    .dec_bit       (dec_bit),
    .dec_rel       (dec_rel),
    .dec_erase     (dec_erase),
    .beats_total   ({windows, 7'd0}),
    .abort         (abort),
    .out_room      (out_room),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .last_accepted (last_accepted),
    .close_done    (close_done),
    .sector_formed (sector_formed)
  );

  // sector quality counts of the accepted output beats
  mrc_quality u_quality (
    .clk      (core_clk),
    .rst      (rst),
    .clear    (start),
    .scan_en  (scan_en),
    .accept   (m_axis_tvalid & m_axis_tready),
    .beat     (m_axis_tdata),
    .rel_low  (rel_low),
    .erasures (sector_erasures),
    .low_rel  (sector_low_rel)
  );

endmodule
