// Valid bit and payload carried through a run of pipeline stages.
module stage_delay #(
  parameter int WIDTH   = 8,
  parameter int DEPTH   = 1,
  parameter bit STALLED = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             stall,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             valid [DEPTH+1];
  logic [WIDTH-1:0] data  [DEPTH+1];

  assign valid[0] = in_valid;
  assign data[0]  = in_data;

  if (STALLED) begin : gen_stalled
    // ONE GATE PER STAGE, HELD BY THE STALL
    for (genvar stage = 1; stage <= DEPTH; stage++) begin : gen_stage
      logic             stage_clk;
      logic             valid_q;
      logic [WIDTH-1:0] data_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (~stall | rst),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        if (rst) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= valid[stage-1];
        end
      end

      always_ff @(posedge stage_clk) begin
        data_q <= data[stage-1];
      end

      assign valid[stage] = valid_q;
      assign data[stage]  = data_q;
    end
  end else begin : gen_free
    logic valid_clk;

    // VALID BITS RUN EVERY CYCLE
    clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (1'b1),
      .test_enable (scan_en),
      .gated_clk   (valid_clk)
    );

    for (genvar stage = 1; stage <= DEPTH; stage++) begin : gen_stage
      logic             data_clk;
      logic             valid_q;
      logic [WIDTH-1:0] data_q;

      always_ff @(posedge valid_clk) begin
        if (rst) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= valid[stage-1];
        end
      end

      // PAYLOAD LOADED WITH ITS VALID
      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (valid[stage-1]),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge data_clk) begin
        data_q <= data[stage-1];
      end

      assign valid[stage] = valid_q;
      assign data[stage]  = data_q;
    end
  end

  assign out_valid = valid[DEPTH];
  assign out_data  = data[DEPTH];

endmodule
