module solve_lane (
  input  logic             clk,
  input  logic             rst,

  input  logic             start_valid,
  input  logic [8:0]       start_row,

  output logic             announce_valid,
  output logic [1:0]       announce_bank,

  output logic             read_valid,
  output logic [1:0]       read_bank,
  output logic [6:0]       read_address,
  output logic [7:0]       table_address,
  input  logic [3:0][63:0] bank_data,
  input  logic [31:0]      table_data,

  output logic [2:0]       reserved,
  output logic             busy,

  output logic             allocate,
  input  logic [3:0]       allocate_slot,
  output logic             push,
  output logic [3:0]       push_slot,
  output logic             entry_write,
  output logic [3:0]       entry_slot,
  output logic [31:0]      entry_x,
  output logic [11:0]      entry_ptr,
  output logic [11:0]      entry_end,
  output logic             entry_last,

  output logic             pair_valid,
  output logic [8:0]       pair_row,
  output logic [31:0]      pair_x
);

  logic [2:0]       early_valid;
  logic [2:0][8:0]  early_row;

  logic             s3_valid;
  logic [8:0]       s3_row;
  logic [31:0]      s3_sum;
  logic [15:0]      s3_reciprocal;
  logic [11:0]      s3_start;
  logic [11:0]      s3_length;
  logic             s3_columns;

  logic [6:4]       late_valid;
  logic [6:4][8:0]  late_row;
  logic [6:4][11:0] late_start;
  logic [6:4][11:0] late_end;
  logic [6:4]       late_last;
  logic [6:4]       late_columns;
  logic [6:4][3:0]  late_slot;

  logic [31:0]      s6_x;

  // s0 announce, s1 bank and column table read, s2 data
  always_ff @(posedge clk) begin
    if (rst) begin
      early_valid <= '0;
    end else begin
      early_valid <= {early_valid[1:0], start_valid};
    end
  end

  always_ff @(posedge clk) begin
    early_row <= {early_row[1:0], start_row};
  end

  assign announce_valid = early_valid[0];
  assign announce_bank = early_row[0][1:0];

  assign read_valid = early_valid[1];
  assign read_bank = early_row[1][1:0];
  assign read_address = early_row[1][8:2];
  assign table_address = early_row[1][8:1];

  // s3: multiply operands
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= early_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    s3_row <= early_row[2];
    s3_sum <= bank_data[early_row[2][1:0]][31:0];
    s3_reciprocal <= bank_data[early_row[2][1:0]][47:32];
    s3_start <= table_data[11:0];
    s3_length <= table_data[27:16];
  end

  assign s3_columns = s3_length != '0;

  fp_mul u_mul (
    .clk    (clk),
    .p      (s3_sum),
    .r      (s3_reciprocal),
    .result (s6_x)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= '0;
    end else begin
      late_valid <= {late_valid[5:4], s3_valid};
    end
  end

  always_ff @(posedge clk) begin
    late_row <= {late_row[5:4], s3_row};
    late_start <= {late_start[5:4], s3_start};
    late_end <= {late_end[5:4], s3_start + s3_length};
    late_last <= {late_last[5:4], s3_length <= 12'd4 - 12'(s3_start[1:0])};
    late_columns <= {late_columns[5:4], s3_columns};
    late_slot <= {late_slot[5:4], allocate_slot};
  end

  // slot taken in s3, handed to the walkers in s4, written in s6
  assign allocate = s3_valid && s3_columns;
  assign push = late_valid[4] && late_columns[4];
  assign push_slot = late_slot[4];

  assign entry_write = late_valid[6] && late_columns[6];
  assign entry_slot = late_slot[6];
  assign entry_x = s6_x;
  assign entry_ptr = late_start[6];
  assign entry_end = late_end[6];
  assign entry_last = late_last[6];

  assign pair_valid = late_valid[6];
  assign pair_row = late_row[6];
  assign pair_x = s6_x;

  assign reserved = 3'(early_valid[0]) + 3'(early_valid[1]) + 3'(early_valid[2]) + 3'(allocate);

  assign busy = (|early_valid) || s3_valid || (|late_valid);

endmodule
