module pyr_march_sequencer #(
  parameter int WORDS      = 256,
  parameter int ADDR_WIDTH = 8,
  parameter int FLUSH      = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  go,
  output logic                  busy,
  output logic                  complete,
  output logic [1:0]            op,
  output logic [ADDR_WIDTH-1:0] address,
  output logic                  data
);

  localparam logic [1:0] OP_IDLE  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;

  logic                  flushing;
  logic [2:0]            element;
  logic                  second;
  logic [ADDR_WIDTH-1:0] index;
  logic                  single;
  logic                  descending;
  logic                  word_done;
  logic                  last_step;
  logic [1:0]            step_op;
  logic                  step_data;

  // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign single     = (element == 3'd0) || (element == 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign word_done  = single || second;
  assign last_step  = (element == 3'd5) && (index == ADDR_WIDTH'(WORDS - 1));

  always_comb begin
    if (element == 3'd0)
      step_op = OP_WRITE;
    else if (element == 3'd5 || !second)
      step_op = OP_READ;
    else
      step_op = OP_WRITE;
  end

  always_comb begin
    if (element == 3'd1 || element == 3'd3)
      step_data = second;
    else if (element == 3'd2 || element == 3'd4)
      step_data = !second;
    else
      step_data = 1'b0;
  end

  // step counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      flushing <= 1'b0;
      complete <= 1'b0;
      element  <= 3'd0;
      second   <= 1'b0;
      index    <= '0;
    end else begin
      complete <= 1'b0;
      if (go) begin
        busy     <= 1'b1;
        flushing <= 1'b0;
        element  <= 3'd0;
        second   <= 1'b0;
        index    <= '0;
      end else if (busy && !flushing) begin
        second <= !word_done;
        if (word_done) begin
          index <= index + 1'b1;
          if (index == ADDR_WIDTH'(WORDS - 1))
            element <= element + 3'd1;
        end
        if (last_step && word_done)
          flushing <= 1'b1;
      end else if (flushing) begin
        index <= index + 1'b1;
        if (index == ADDR_WIDTH'(FLUSH - 1)) begin
          busy     <= 1'b0;
          flushing <= 1'b0;
          complete <= 1'b1;
        end
      end
    end
  end

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op      <= OP_IDLE;
      address <= '0;
      data    <= 1'b0;
    end else if (busy && !flushing && !go) begin
      op      <= step_op;
      address <= descending ? ~index : index;
      data    <= step_data;
    end else begin
      op <= OP_IDLE;
    end
  end

endmodule
