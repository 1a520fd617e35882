// Register ring node with a fixed delay of three ring clock cycles.
module rxc_ring_node #(
  parameter int NODE_ID = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  // RING
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,

  // REGISTER ACCESS
  output logic        check,                // complete frame for this node, decided this cycle
  output logic        check_write,
  output logic [15:0] check_addr,
  input  logic [1:0]  check_status,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [15:0] access_wdata,
  input  logic [15:0] access_rdata
);

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // WORD PIPELINE
  logic        first_valid;
  logic [15:0] first_data;
  logic [1:0]  first_pos;                   // position in the frame, 0 for a header
  logic        second_valid;
  logic [15:0] second_data;
  logic [1:0]  second_pos;

  logic [1:0]  in_pos;
  logic [15:0] second_next;

  assign in_pos = (first_valid && first_pos != 2'd2) ? first_pos + 2'd1 : 2'd0;

  // FRAME DECISION
  logic [1:0] operation;
  logic       taken;
  logic [1:0] status;
  logic       read_due;
  logic       read_done;
  logic       write_due;

  assign operation = second_data[11:10];
  assign taken = second_valid && second_pos == 2'd0 && first_valid && in_valid
                 && second_data[15:12] == 4'(NODE_ID)
                 && operation != OP_NONE
                 && second_data[9:8] == 2'd0;

  assign check = taken && operation != OP_RESERVED;
  assign check_write = operation == OP_WRITE;
  assign check_addr = first_data;
  assign status = (operation == OP_RESERVED) ? STATUS_ERROR : check_status;

  // ACCESS
  assign access_write = write_due;
  assign access_addr = second_data;
  assign access_wdata = first_data;

  // the read result replaces the data word on its way from the first to the second stage
  always_comb begin
    second_next = first_data;
    if (read_due) begin
      second_next = read_done ? access_rdata : 16'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_data <= 16'd0;
      first_pos <= 2'd0;
      second_valid <= 1'b0;
      second_data <= 16'd0;
      second_pos <= 2'd0;
      out_valid <= 1'b0;
      out_data <= 16'd0;
      read_due <= 1'b0;
      read_done <= 1'b0;
      write_due <= 1'b0;
    end else begin
      first_valid <= in_valid;
      first_data <= in_valid ? in_data : 16'd0;
      first_pos <= in_pos;
      second_valid <= first_valid;
      second_data <= second_next;
      second_pos <= first_pos;
      out_valid <= second_valid;
      out_data <= taken ? {second_data[15:10], status, second_data[7:0]} : second_data;
      read_due <= taken && operation == OP_READ;
      read_done <= status == STATUS_DONE;
      write_due <= taken && operation == OP_WRITE && status == STATUS_DONE;
    end
  end

endmodule
