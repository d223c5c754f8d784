module top_register_port (
  input  logic              cfg_clk,
  input  logic              cfg_reset_n,
  input  logic              cfg_req,
  input  logic              cfg_we,
  input  logic [15:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,

  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  output logic [3:0]        lane_req,
  output logic              lane_we,
  output logic [7:0]        lane_addr,
  output logic [31:0]       lane_wdata,
  input  logic [3:0]        lane_ack,
  input  logic [3:0][31:0]  lane_rdata,

  output logic              swap_write,
  output logic              commit_write,
  output logic              drops_write,
  output logic              stage_write,
  output logic [3:0]        stage_index,
  output logic [31:0]       write_data,
  input  logic [7:0]        swap_status,
  input  logic [1:0]        commit_status,
  input  logic [31:0]       drops,
  input  logic [31:0]       stage_word
);

  localparam logic [31:0] ID = 32'hBBFB0001;

  logic              cfg_running;
  logic              ack_cfg;
  logic              sampled_req;
  logic              sampled_we;
  logic [15:0]       sampled_addr;
  logic [31:0]       sampled_wdata;

  logic              request_seen;
  logic              cfg_running_core;
  logic              request;
  logic              start;
  logic [4:0]        step;
  logic              busy;
  logic              ack;
  logic              command_we;
  logic [15:0]       command_addr;
  logic [31:0]       command_wdata;
  logic              global_page;
  logic              stage_page;
  logic              lane_page;
  logic [3:0]        lane_ack_captured;
  logic [3:0][31:0]  lane_rdata_captured;
  logic [31:0]       lane_value;
  logic [31:0]       local_value;
  logic [31:0]       read_data;

  // cfg side
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      cfg_running <= 1'b0;
    end else begin
      cfg_running <= 1'b1;
    end
  end

  // The port samples its inputs on the rising edge of cfg_clk. Each input may
  // settle at any time within the host's budget after the edge that launched
  // it, so only a later edge orders the command against the request: the
  // request and the command it carries leave these registers at the same edge.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      sampled_req <= 1'b0;
    end else begin
      sampled_req <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    sampled_we <= cfg_we;
    sampled_addr <= cfg_addr;
    sampled_wdata <= cfg_wdata;
  end

  bbfb_sync #(.WIDTH(1)) u_ack_sync (
    .clk     (cfg_clk),
    .reset_n (cfg_reset_n),
    .d       (ack),
    .q       (ack_cfg)
  );

  // read_data is stable for as long as ack is high, and ack_cfg only follows it
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= ack_cfg;
      cfg_rdata <= ack_cfg ? read_data : 32'd0;
    end
  end

  // core side handshake
  bbfb_sync #(.WIDTH(1)) u_request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (sampled_req),
    .q       (request_seen)
  );

  bbfb_sync #(.WIDTH(1)) u_cfg_running_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (cfg_running),
    .q       (cfg_running_core)
  );

  // a request that the cfg side loses to its own reset still runs to its ack, which
  // then falls in the next cycle because the request is gone
  assign request = request_seen & cfg_running_core;
  assign busy = |step;
  assign start = request & ~busy & ~ack;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= 5'd0;
    end else begin
      step <= {step[3:0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack <= 1'b0;
    end else if (step[4]) begin
      ack <= 1'b1;
    end else if (!request) begin
      ack <= 1'b0;
    end
  end

  // The sampled command left its registers at the cfg_clk edge that raised
  // sampled_req, and the host holds it until the ack. start comes two core
  // edges after the first synchronizer flop takes sampled_req, so the command
  // has two core periods to arrive; the constraints bound it to one.
  always_ff @(posedge clk) begin
    if (start) begin
      command_we <= sampled_we;
      command_addr <= sampled_addr;
      command_wdata <= sampled_wdata;
    end
  end

  // address decode
  assign global_page = command_addr[15:2] == 14'd0;
  assign stage_page = command_addr[15:4] == 12'h010;
  assign lane_page = command_addr[15:10] == 6'b000100;

  assign write_data = command_wdata;
  assign stage_index = command_addr[3:0];
  assign swap_write = step[0] & command_we & global_page & (command_addr[1:0] == 2'd1);
  assign commit_write = step[0] & command_we & global_page & (command_addr[1:0] == 2'd2);
  assign drops_write = step[0] & command_we & global_page & (command_addr[1:0] == 2'd3);
  assign stage_write = step[0] & command_we & stage_page;

  // lane register bus
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_req <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_req[lane] <= step[0] & lane_page & (command_addr[9:8] == lane[1:0]);
      end
    end
  end

  assign lane_we = command_we;
  assign lane_addr = command_addr[7:0];
  assign lane_wdata = command_wdata;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_ack_captured <= 4'd0;
    end else begin
      lane_ack_captured <= lane_ack;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_capture
    logic        capture_clk;
    logic [31:0] value;

    bbfb_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (lane_ack[lane]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      value <= lane_rdata[lane];
    end

    assign lane_rdata_captured[lane] = value;
  end

  always_comb begin
    lane_value = 32'd0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_value = lane_value | ({32{lane_ack_captured[lane]}} & lane_rdata_captured[lane]);
    end
  end

  // read data
  always_comb begin
    local_value = 32'd0;
    if (global_page) begin
      case (command_addr[1:0])
        2'd0: local_value = ID;
        2'd1: local_value = {24'd0, swap_status};
        2'd2: local_value = {30'd0, commit_status};
        default: local_value = drops;
      endcase
    end else if (stage_page) begin
      local_value = stage_word;
    end
  end

  always_ff @(posedge clk) begin
    if (step[4]) begin
      if (command_we) begin
        read_data <= 32'd0;
      end else if (lane_page) begin
        read_data <= lane_value;
      end else begin
        read_data <= local_value;
      end
    end
  end

endmodule
