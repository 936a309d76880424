module axis_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] mat_tdata,
  input  logic         mat_tvalid,
  input  logic         mat_tlast,
  input  logic         mat_tuser,
  output logic         mat_tready,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic         out_user,
  input  logic         out_ready,
  input  logic         out_open,
  input  logic         out_pace
);

  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_last;
  logic         skid_user;
  logic         closed;

  logic accept;
  logic take;
  logic main_load;
  logic main_valid_next;
  logic skid_valid_next;
  logic ready_next;

  assign accept = mat_tvalid && mat_tready;
  assign take = out_valid && out_ready;

  // main register takes the skid entry first, then the port
  assign main_load = !out_valid || take;
  assign main_valid_next = main_load ? (skid_valid || accept) : 1'b1;
  assign skid_valid_next = skid_valid ? !take : (accept && !main_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      if (skid_valid) begin
        out_data <= skid_data;
        out_last <= skid_last;
        out_user <= skid_user;
      end else begin
        out_data <= mat_tdata;
        out_last <= mat_tlast;
        out_user <= mat_tuser;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= mat_tdata;
      skid_last <= mat_tlast;
      skid_user <= mat_tuser;
    end
  end

  // closed from an accepted tlast beat until the loader takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 1'b0;
    end else if (accept && mat_tlast) begin
      closed <= 1'b1;
    end else if (take && out_last) begin
      closed <= 1'b0;
    end
  end

  // the loader paces column beats, so a new beat is taken only when it can start at once
  assign ready_next = out_open
                   && !closed
                   && !(accept && mat_tlast)
                   && !skid_valid_next
                   && (!main_valid_next || out_pace);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mat_tready <= 1'b0;
    end else begin
      mat_tready <= ready_next;
    end
  end

endmodule
