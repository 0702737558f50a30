module pyr_lane (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [19:0]  pix_data,
  input  logic         pix_first,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         pix_last,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]   pix_tag,
  input  logic         rd_req_valid,
  input  logic [1:0]   rd_req_level,
  input  logic [4:0]   rd_req_x,
  input  logic [4:0]   rd_req_y,
  output logic         rd_rsp_valid,
  output logic [1:0]   rd_rsp_status,
  output logic [255:0] rd_rsp_data,
  output logic [7:0]   rd_rsp_tile,
  input  logic         bist_mode,
  input  logic [9:0]   bist_select,
  input  logic [1:0]   bist_l0_op,
  input  logic [7:0]   bist_l0_addr,
  input  logic         bist_l0_data,
  input  logic [1:0]   bist_up_op,
  input  logic [6:0]   bist_up_addr,
  input  logic         bist_up_data,
  input  logic [1:0]   bist_lb_op,
  input  logic [4:0]   bist_lb_addr,
  input  logic         bist_lb_data,
  output logic [9:0]   bist_fail,
  output logic [1:0]   stat_state,
  output logic [7:0]   stat_tile,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  logic             clk;
  logic             reset;
  logic             take;
  logic [4:0]       take_column;
  logic             start;
  logic             pair_step;
  logic             building;
  logic [1:0]       state;
  logic [7:0]       tile_tag;
  logic [19:0]      pair_0;
  logic [19:0]      pair_1;
  logic [19:0]      pair_2;
  // verilator lint_off UNUSEDSIGNAL
  logic [45:0]      line_new;
  logic [45:0]      line_old;
  // verilator lint_on UNUSEDSIGNAL

  logic             build_en;
  logic             build_end;
  logic [4:0]       build_column;
  logic             level0_write;
  logic [4:0]       level0_y;
  logic [3:0]       level0_x_half;
  logic             level1_strobe;
  logic             level1_window_step;
  logic             level1_left;
  logic             level1_right;
  logic             level1_top;
  logic             level1_bottom;
  logic             level1_first_row;
  logic             level1_partial_row;
  logic             level1_last_row;
  logic             level2_clamp;
  logic             level2_strobe;
  logic             level2_window_step;
  logic             level2_left;
  logic             level2_right;
  logic             level2_top;
  logic             level2_bottom;
  logic             level2_first_row;
  logic             level2_partial_row;
  logic             level2_last_row;
  logic             level3_clamp;
  logic             level3_strobe;
  logic             level3_left;
  logic             level3_right;
  logic             level3_top;
  logic             level3_bottom;
  logic             level1_write;
  logic [3:0]       level1_y;
  logic [3:0]       level1_x;
  logic             level2_write;
  logic [2:0]       level2_y;
  logic [2:0]       level2_x;
  logic             level3_write;
  logic [1:0]       level3_y;
  logic [1:0]       level3_x;

  logic [63:0]      level0_word_even;
  logic [63:0]      level0_word_odd;
  logic [9:0]       level1_pixel;
  logic [9:0]       level1_above;
  logic [9:0]       level1_above2;
  logic [63:0]      level1_word;
  logic [9:0]       level2_pixel;
  logic [9:0]       level2_above;
  logic [9:0]       level2_above2;
  logic [63:0]      level2_word;
  logic [9:0]       level3_pixel;
  logic [63:0]      level3_word;

  logic [3:0]       level0_read;
  logic [3:0][7:0]  level0_read_address;
  logic [3:0]       upper_read;
  logic [3:0][6:0]  upper_read_address;
  logic [3:0]       level0_enable;
  logic [3:0]       level0_write_enable;
  logic [3:0][7:0]  level0_address;
  logic [3:0][63:0] level0_write_data;
  logic [3:0][63:0] level0_read_data;
  logic [3:0]       upper_enable;
  logic [3:0]       upper_write_enable;
  logic [3:0][6:0]  upper_address;
  logic [3:0][63:0] upper_write_data;
  logic [3:0][63:0] upper_read_data;

  logic             bist_active;
  logic [9:0]       bist_selected;
  logic [1:0]       level0_bist_op;
  logic [7:0]       level0_bist_address;
  logic             level0_bist_data;
  logic [1:0]       upper_bist_op;
  logic [6:0]       upper_bist_address;
  logic             upper_bist_data;
  logic [1:0]       line_bist_op;
  logic [4:0]       line_bist_address;
  logic             line_bist_data;
  logic [9:0]       macro_fail;

  assign clk = clk_core;

  // input, state and build control
  pyr_lane_control u_control (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .reset       (reset),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_first   (pix_first),
    .pix_tag     (pix_tag),
    .bist_mode   (bist_mode),
    .build_end   (build_end),
    .take        (take),
    .take_column (take_column),
    .start       (start),
    .pair_step   (pair_step),
    .building    (building),
    .state       (state),
    .tile_tag    (tile_tag)
  );

  assign stat_state = state;
  assign stat_tile = tile_tag;

  // pixel pair delayed to the line-buffer registers
  always_ff @(posedge clk) begin
    pair_0 <= pix_data;
    pair_1 <= pair_0;
    pair_2 <= pair_1;
  end

  pyr_lane_schedule u_schedule (
    .clk                (clk),
    .reset              (reset),
    .start              (start),
    .pair_step          (pair_step),
    .building           (building),
    .build_en           (build_en),
    .build_end          (build_end),
    .build_column       (build_column),
    .level0_write       (level0_write),
    .level0_y           (level0_y),
    .level0_x_half      (level0_x_half),
    .level1_strobe      (level1_strobe),
    .level1_window_step (level1_window_step),
    .level1_left        (level1_left),
    .level1_right       (level1_right),
    .level1_top         (level1_top),
    .level1_bottom      (level1_bottom),
    .level1_first_row   (level1_first_row),
    .level1_partial_row (level1_partial_row),
    .level1_last_row    (level1_last_row),
    .level2_clamp       (level2_clamp),
    .level2_strobe      (level2_strobe),
    .level2_window_step (level2_window_step),
    .level2_left        (level2_left),
    .level2_right       (level2_right),
    .level2_top         (level2_top),
    .level2_bottom      (level2_bottom),
    .level2_first_row   (level2_first_row),
    .level2_partial_row (level2_partial_row),
    .level2_last_row    (level2_last_row),
    .level3_clamp       (level3_clamp),
    .level3_strobe      (level3_strobe),
    .level3_left        (level3_left),
    .level3_right       (level3_right),
    .level3_top         (level3_top),
    .level3_bottom      (level3_bottom),
    .level1_write       (level1_write),
    .level1_y           (level1_y),
    .level1_x           (level1_x),
    .level2_write       (level2_write),
    .level2_y           (level2_y),
    .level2_x           (level2_x),
    .level3_write       (level3_write),
    .level3_y           (level3_y),
    .level3_x           (level3_x)
  );

  // level-0 line buffer, rows r-1 to r-4
  pyr_rf_32x46 u_lb0 (
    .clk           (clk),
    .reset         (reset),
    .read_enable   (take),
    .read_address  (take_column),
    .write_enable  (pair_step),
    .write_address (build_column),
    .write_data    ({6'd0, pair_2, line_new[39:20]}),
    .read_data     (line_new),
    .bist_mode     (bist_active),
    .bist_select   (bist_selected[8]),
    .bist_op       (line_bist_op),
    .bist_address  (line_bist_address),
    .bist_data     (line_bist_data),
    .bist_fail     (macro_fail[8])
  );

  pyr_rf_32x46 u_lb1 (
    .clk           (clk),
    .reset         (reset),
    .read_enable   (take),
    .read_address  (take_column),
    .write_enable  (pair_step),
    .write_address (build_column),
    .write_data    ({6'd0, line_new[19:0], line_old[39:20]}),
    .read_data     (line_old),
    .bist_mode     (bist_active),
    .bist_select   (bist_selected[9]),
    .bist_op       (line_bist_op),
    .bist_address  (line_bist_address),
    .bist_data     (line_bist_data),
    .bist_fail     (macro_fail[9])
  );

  // level 0 and level 1 from the five-row window
  pyr_level0_gradient u_level0 (
    .clk       (clk),
    .build_en  (build_en),
    .current   (pair_2),
    .row_1     (line_new[39:20]),
    .row_2     (line_new[19:0]),
    .word_even (level0_word_even),
    .word_odd  (level0_word_odd)
  );

  pyr_level1_blur u_level1_blur (
    .clk      (clk),
    .build_en (build_en),
    .current  (pair_2),
    .row_1    (line_new[39:20]),
    .row_2    (line_new[19:0]),
    .row_3    (line_old[39:20]),
    .row_4    (line_old[19:0]),
    .result   (level1_pixel)
  );

  // levels 1 to 3
  pyr_upper_level #(.WIDTH(16), .DELAY(11)) u_level1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .build_en (build_en),
    .strobe   (level1_strobe),
    .pixel    (level1_pixel),
    .left     (level1_left),
    .right    (level1_right),
    .top      (level1_top),
    .bottom   (level1_bottom),
    .above    (level1_above),
    .above2   (level1_above2),
    .word     (level1_word)
  );

  pyr_decimate #(.WIDTH(16)) u_level2_decimate (
    .clk         (clk),
    .scan_en     (scan_en),
    .build_en    (build_en),
    .strobe      (level1_strobe),
    .window_step (level1_window_step),
    .pixel       (level1_pixel),
    .above       (level1_above),
    .above2      (level1_above2),
    .first_row   (level1_first_row),
    .partial_row (level1_partial_row),
    .last_row    (level1_last_row),
    .clamp       (level2_clamp),
    .result      (level2_pixel)
  );

  pyr_upper_level #(.WIDTH(8), .DELAY(6)) u_level2 (
    .clk      (clk),
    .scan_en  (scan_en),
    .build_en (build_en),
    .strobe   (level2_strobe),
    .pixel    (level2_pixel),
    .left     (level2_left),
    .right    (level2_right),
    .top      (level2_top),
    .bottom   (level2_bottom),
    .above    (level2_above),
    .above2   (level2_above2),
    .word     (level2_word)
  );

  pyr_decimate #(.WIDTH(8)) u_level3_decimate (
    .clk         (clk),
    .scan_en     (scan_en),
    .build_en    (build_en),
    .strobe      (level2_strobe),
    .window_step (level2_window_step),
    .pixel       (level2_pixel),
    .above       (level2_above),
    .above2      (level2_above2),
    .first_row   (level2_first_row),
    .partial_row (level2_partial_row),
    .last_row    (level2_last_row),
    .clamp       (level3_clamp),
    .result      (level3_pixel)
  );

  pyr_upper_level #(.WIDTH(4), .DELAY(0)) u_level3 (
    .clk      (clk),
    .scan_en  (scan_en),
    .build_en (build_en),
    .strobe   (level3_strobe),
    .pixel    (level3_pixel),
    .left     (level3_left),
    .right    (level3_right),
    .top      (level3_top),
    .bottom   (level3_bottom),
    // verilator lint_off PINCONNECTEMPTY
    .above    (),
    .above2   (),
    // verilator lint_on PINCONNECTEMPTY
    .word     (level3_word)
  );

  // bank writes and quad reads
  pyr_read_port u_read_port (
    .clk            (clk),
    .reset          (reset),
    .rd_req_valid   (rd_req_valid),
    .rd_req_level   (rd_req_level),
    .rd_req_x       (rd_req_x),
    .rd_req_y       (rd_req_y),
    .rd_rsp_valid   (rd_rsp_valid),
    .rd_rsp_status  (rd_rsp_status),
    .rd_rsp_data    (rd_rsp_data),
    .rd_rsp_tile    (rd_rsp_tile),
    .state          (state),
    .tile_tag       (tile_tag),
    .level0_read    (level0_read),
    .level0_address (level0_read_address),
    .upper_read     (upper_read),
    .upper_address  (upper_read_address),
    .level0_data    (level0_read_data),
    .upper_data     (upper_read_data)
  );

  pyr_bank_command u_bank_command (
    .clk                 (clk),
    .reset               (reset),
    .state               (state),
    .level0_write        (level0_write),
    .level0_y            (level0_y),
    .level0_x_half       (level0_x_half),
    .level1_write        (level1_write),
    .level1_y            (level1_y),
    .level1_x            (level1_x),
    .level2_write        (level2_write),
    .level2_y            (level2_y),
    .level2_x            (level2_x),
    .level3_write        (level3_write),
    .level3_y            (level3_y),
    .level3_x            (level3_x),
    .level0_read         (level0_read),
    .level0_read_address (level0_read_address),
    .upper_read          (upper_read),
    .upper_read_address  (upper_read_address),
    .level0_word_even    (level0_word_even),
    .level0_word_odd     (level0_word_odd),
    .level1_word         (level1_word),
    .level2_word         (level2_word),
    .level3_word         (level3_word),
    .level0_enable       (level0_enable),
    .level0_write_enable (level0_write_enable),
    .level0_address      (level0_address),
    .level0_data         (level0_write_data),
    .upper_enable        (upper_enable),
    .upper_write_enable  (upper_write_enable),
    .upper_address       (upper_address),
    .upper_data          (upper_write_data)
  );

  // BIST command registers at the port
  always_ff @(posedge clk)
    if (reset) begin
      bist_active <= 1'b0;
      level0_bist_op <= 2'd0;
      upper_bist_op <= 2'd0;
      line_bist_op <= 2'd0;
    end else begin
      bist_active <= bist_mode;
      level0_bist_op <= bist_l0_op;
      upper_bist_op <= bist_up_op;
      line_bist_op <= bist_lb_op;
    end

  always_ff @(posedge clk) begin
    bist_selected <= bist_select;
    level0_bist_address <= bist_l0_addr;
    level0_bist_data <= bist_l0_data;
    upper_bist_address <= bist_up_addr;
    upper_bist_data <= bist_up_data;
    line_bist_address <= bist_lb_addr;
    line_bist_data <= bist_lb_data;
  end

  always_ff @(posedge clk)
    if (reset)
      bist_fail <= 10'd0;
    else
      bist_fail <= macro_fail;

  // level-0 banks
  pyr_sram_256x64 u_l0_bank0 (
    .clk          (clk),
    .reset        (reset),
    .enable       (level0_enable[0]),
    .write_enable (level0_write_enable[0]),
    .address      (level0_address[0]),
    .write_data   (level0_write_data[0]),
    .read_data    (level0_read_data[0]),
    .bist_mode    (bist_active),
    .bist_select  (bist_selected[0]),
    .bist_op      (level0_bist_op),
    .bist_address (level0_bist_address),
    .bist_data    (level0_bist_data),
    .bist_fail    (macro_fail[0])
  );

  pyr_sram_256x64 u_l0_bank1 (
    .clk          (clk),
    .reset        (reset),
    .enable       (level0_enable[1]),
    .write_enable (level0_write_enable[1]),
    .address      (level0_address[1]),
    .write_data   (level0_write_data[1]),
    .read_data    (level0_read_data[1]),
    .bist_mode    (bist_active),
    .bist_select  (bist_selected[1]),
    .bist_op      (level0_bist_op),
    .bist_address (level0_bist_address),
    .bist_data    (level0_bist_data),
    .bist_fail    (macro_fail[1])
  );

  pyr_sram_256x64 u_l0_bank2 (
    .clk          (clk),
    .reset        (reset),
    .enable       (level0_enable[2]),
    .write_enable (level0_write_enable[2]),
    .address      (level0_address[2]),
    .write_data   (level0_write_data[2]),
    .read_data    (level0_read_data[2]),
    .bist_mode    (bist_active),
    .bist_select  (bist_selected[2]),
    .bist_op      (level0_bist_op),
    .bist_address (level0_bist_address),
    .bist_data    (level0_bist_data),
    .bist_fail    (macro_fail[2])
  );

  pyr_sram_256x64 u_l0_bank3 (
    .clk          (clk),
    .reset        (reset),
    .enable       (level0_enable[3]),
    .write_enable (level0_write_enable[3]),
    .address      (level0_address[3]),
    .write_data   (level0_write_data[3]),
    .read_data    (level0_read_data[3]),
    .bist_mode    (bist_active),
    .bist_select  (bist_selected[3]),
    .bist_op      (level0_bist_op),
    .bist_address (level0_bist_address),
    .bist_data    (level0_bist_data),
    .bist_fail    (macro_fail[3])
  );

  // level-1 to level-3 banks
  pyr_sram_128x64 u_up_bank0 (
    .clk          (clk),
    .reset        (reset),
    .enable       (upper_enable[0]),
    .write_enable (upper_write_enable[0]),
    .address      (upper_address[0]),
    .write_data   (upper_write_data[0]),
    .read_data    (upper_read_data[0]),
    .bist_mode    (bist_active),
    .bist_select  (bist_selected[4]),
    .bist_op      (upper_bist_op),
    .bist_address (upper_bist_address),
    .bist_data    (upper_bist_data),
    .bist_fail    (macro_fail[4])
  );

  pyr_sram_128x64 u_up_bank1 (
    .clk          (clk),
    .reset        (reset),
    .enable       (upper_enable[1]),
    .write_enable (upper_write_enable[1]),
    .address      (upper_address[1]),
    .write_data   (upper_write_data[1]),
    .read_data    (upper_read_data[1]),
    .bist_mode    (bist_active),
    .bist_select  (bist_selected[5]),
    .bist_op      (upper_bist_op),
    .bist_address (upper_bist_address),
    .bist_data    (upper_bist_data),
    .bist_fail    (macro_fail[5])
  );

  pyr_sram_128x64 u_up_bank2 (
    .clk          (clk),
    .reset        (reset),
    .enable       (upper_enable[2]),
    .write_enable (upper_write_enable[2]),
    .address      (upper_address[2]),
    .write_data   (upper_write_data[2]),
    .read_data    (upper_read_data[2]),
    .bist_mode    (bist_active),
    .bist_select  (bist_selected[6]),
    .bist_op      (upper_bist_op),
    .bist_address (upper_bist_address),
    .bist_data    (upper_bist_data),
    .bist_fail    (macro_fail[6])
  );

  pyr_sram_128x64 u_up_bank3 (
    .clk          (clk),
    .reset        (reset),
    .enable       (upper_enable[3]),
    .write_enable (upper_write_enable[3]),
    .address      (upper_address[3]),
    .write_data   (upper_write_data[3]),
    .read_data    (upper_read_data[3]),
    .bist_mode    (bist_active),
    .bist_select  (bist_selected[7]),
    .bist_op      (upper_bist_op),
    .bist_address (upper_bist_address),
    .bist_data    (upper_bist_data),
    .bist_fail    (macro_fail[7])
  );

  assign scan_out = 8'd0;

endmodule
