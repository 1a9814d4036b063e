// Core-domain register file behind the configuration ring, with the host context port.
module rrx_registers #(
  parameter LANES = 3
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,

  // ring access
  input  wire                 access_valid,
  input  wire                 access_write,
  input  wire [7:0]           access_address,
  input  wire [31:0]          access_wdata,      // held in clk_ring for the whole access
  output wire                 access_done,
  output wire                 access_refused,
  output reg  [31:0]          access_rdata,

  // control
  output wire [LANES-1:0]     lane_soft_reset,
  output wire                 sample_soft_reset,
  output wire                 output_soft_reset,
  output wire [1:0]           frame_tolerance,
  output wire [8*LANES-3:0]   schedule,
  output wire [31:0]          new_session,
  input  wire [31:0]          new_session_clear,
  input  wire [31:0]          new_session_set,

  // host context port
  output reg                  host_req,
  output reg                  host_we,
  output wire [4:0]           host_session,
  output wire [4:0]           host_word,
  output wire [63:0]          host_wdata,
  input  wire                 host_done,
  input  wire                 host_refused,
  input  wire [63:0]          host_rdata,

  // state
  input  wire [5*LANES-1:0]   lane_session,
  input  wire [LANES-1:0]     lane_valid,
  input  wire [LANES-1:0]     lane_frozen,
  input  wire                 swap_busy,

  // events
  input  wire                 duplicate,
  input  wire                 ctx_refused,
  input  wire                 fifo_overflow,
  input  wire                 strobe_ignored,
  input  wire                 swap_done,
  input  wire [LANES-1:0]     frame_ok,
  input  wire [LANES-1:0]     frame_bad,
  input  wire [LANES-1:0]     drop_full,
  input  wire [LANES-1:0]     drop_slot,
  output wire                 attention
);

  localparam [31:0] PART_ID = 32'h52525801;

  localparam [7:0] ADDR_ID           = 8'h00;
  localparam [7:0] ADDR_CONTROL      = 8'h01;
  localparam [7:0] ADDR_FLAGS        = 8'h02;
  localparam [7:0] ADDR_STATE        = 8'h03;
  localparam [7:0] ADDR_SCHEDULE     = 8'h04;
  localparam [7:0] ADDR_NEW_SESSION  = 8'h05;
  localparam [7:0] ADDR_FRAME_CONFIG = 8'h06;
  localparam [7:0] ADDR_CTX_ADDR     = 8'h08;
  localparam [7:0] ADDR_CTX_DATA_LO  = 8'h09;
  localparam [7:0] ADDR_CTX_DATA_HI  = 8'h0A;
  localparam [7:0] ADDR_CTX_CMD      = 8'h0B;
  localparam [7:0] ADDR_SWAP_COUNT   = 8'h20;

  genvar l;

  // DECODE
  wire write = access_valid & access_write;
  wire [3:0] lane_present;
  wire counter_range = (access_address[7:4] == 4'h1) & lane_present[access_address[1:0]];

  for (l = 0; l < 4; l = l + 1) begin : present
    assign lane_present[l] = (l < LANES);
  end
  wire command_write = write & (access_address == ADDR_CTX_CMD);
  wire command_valid = (access_wdata == 32'd1) | (access_wdata == 32'd2);
  wire context_start = command_write & command_valid;

  reg in_map;

  always @(*) begin
    case (access_address)
      ADDR_ID,
      ADDR_CONTROL,
      ADDR_FLAGS,
      ADDR_STATE,
      ADDR_SCHEDULE,
      ADDR_NEW_SESSION,
      ADDR_FRAME_CONFIG,
      ADDR_CTX_ADDR,
      ADDR_CTX_DATA_LO,
      ADDR_CTX_DATA_HI,
      ADDR_CTX_CMD,
      ADDR_SWAP_COUNT: in_map = 1'b1;
      default:         in_map = counter_range;
    endcase
  end

  // A context command finishes when the store answers, and takes its refusal from there.
  reg host_wait;

  assign access_done = (access_valid & ~context_start) | (host_wait & host_done);
  assign access_refused = host_wait ? host_refused : (~in_map | (command_write & ~command_valid));

  // CONTROL
  reg [LANES-1:0] control_lane;
  reg             control_sample;
  reg             control_output;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_lane <= {LANES{1'b0}};
      control_sample <= 1'b0;
      control_output <= 1'b0;
    end else if (write & (access_address == ADDR_CONTROL)) begin
      control_lane <= access_wdata[LANES-1:0];
      control_sample <= access_wdata[4];
      control_output <= access_wdata[5];
    end
  end

  wire [31:0] control_word;

  assign control_word[31:6] = 26'd0;
  assign control_word[5] = control_output;
  assign control_word[4] = control_sample;

  for (l = 0; l < 4; l = l + 1) begin : control_lanes
    if (l < LANES) begin : used
      assign control_word[l] = control_lane[l];
    end else begin : unused
      assign control_word[l] = 1'b0;
    end
  end

  assign lane_soft_reset = control_lane;
  assign sample_soft_reset = control_sample;
  assign output_soft_reset = control_output;

  // FLAGS
  // A flag raised in the cycle of a clearing write stays set.
  wire [31:0] flag_set;
  wire [31:0] flag_used;
  wire [31:0] flag_clear = (write & (access_address == ADDR_FLAGS)) ? access_wdata : 32'd0;
  reg  [31:0] flags;

  assign flag_set[3:0] = {strobe_ignored, fifo_overflow, ctx_refused, duplicate};
  assign flag_used[3:0] = 4'hF;
  assign flag_set[7:4] = 4'd0;
  assign flag_used[7:4] = 4'd0;
  assign flag_set[31:20] = 12'd0;
  assign flag_used[31:20] = 12'd0;

  for (l = 0; l < 4; l = l + 1) begin : flag_lanes
    if (l < LANES) begin : used
      assign flag_set[8 + l] = drop_full[l];
      assign flag_set[12 + l] = drop_slot[l];
      assign flag_set[16 + l] = frame_bad[l];
      assign flag_used[8 + l] = 1'b1;
      assign flag_used[12 + l] = 1'b1;
      assign flag_used[16 + l] = 1'b1;
    end else begin : unused
      assign flag_set[8 + l] = 1'b0;
      assign flag_set[12 + l] = 1'b0;
      assign flag_set[16 + l] = 1'b0;
      assign flag_used[8 + l] = 1'b0;
      assign flag_used[12 + l] = 1'b0;
      assign flag_used[16 + l] = 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flags <= 32'd0;
    else
      flags <= ((flags & ~flag_clear) | flag_set) & flag_used;
  end

  assign attention = |flags;

  // STATE
  wire [31:0] state_word;

  assign state_word[24] = swap_busy;
  assign state_word[31:28] = 4'd0;

  for (l = 0; l < 3; l = l + 1) begin : state_lanes
    if (l < LANES) begin : used
      assign state_word[8*l +: 5] = lane_session[5*l +: 5];
      assign state_word[8*l + 5] = lane_valid[l];
      assign state_word[25 + l] = lane_frozen[l];
    end else begin : unused
      assign state_word[8*l +: 5] = 5'd0;
      assign state_word[8*l + 5] = 1'b0;
      assign state_word[25 + l] = 1'b0;
    end
    assign state_word[8*l + 7 -: 2] = 2'd0;
  end

  // SCHEDULE
  wire [31:0] schedule_mask;
  reg  [31:0] schedule_word;
  wire        schedule_clk;

  for (l = 0; l < 4; l = l + 1) begin : schedule_fields
    if (l < LANES) begin : used
      assign schedule_mask[8*l +: 8] = 8'h3F;
    end else begin : unused
      assign schedule_mask[8*l +: 8] = 8'h00;
    end
  end

  rrx_clock_gate schedule_gate (
    .clk(clk),
    .enable(write & (access_address == ADDR_SCHEDULE)),
    .test_enable(scan_en),
    .gated_clk(schedule_clk)
  );

  always @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n)
      schedule_word <= 32'd0;
    else
      schedule_word <= access_wdata & schedule_mask;
  end

  assign schedule = schedule_word[8*LANES-3:0];

  // NEW_SESSION
  // A set, from the host or from a save that was cut, wins over a clear from the first save in the same cycle.
  wire [31:0] session_set = (write & (access_address == ADDR_NEW_SESSION)) ? access_wdata : 32'd0;
  reg  [31:0] session_new;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      session_new <= 32'd0;
    else
      session_new <= (session_new & ~new_session_clear) | session_set | new_session_set;
  end

  assign new_session = session_new;

  // FRAME_CONFIG
  reg [1:0] tolerance;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tolerance <= 2'd1;
    else if (write & (access_address == ADDR_FRAME_CONFIG))
      tolerance <= access_wdata[1:0];
  end

  assign frame_tolerance = tolerance;

  // CONTEXT ACCESS
  reg [4:0] context_word;
  reg [4:0] context_session;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_word <= 5'd0;
      context_session <= 5'd0;
    end else if (write & (access_address == ADDR_CTX_ADDR)) begin
      context_word <= access_wdata[4:0];
      context_session <= access_wdata[12:8];
    end
  end

  wire        context_read_done = host_wait & host_done & ~host_we & ~host_refused;
  wire        data_low_load = (write & (access_address == ADDR_CTX_DATA_LO)) | context_read_done;
  wire        data_high_load = (write & (access_address == ADDR_CTX_DATA_HI)) | context_read_done;
  wire        data_low_clk;
  wire        data_high_clk;
  reg  [31:0] data_low;
  reg  [31:0] data_high;

  rrx_clock_gate data_low_gate (
    .clk(clk),
    .enable(data_low_load),
    .test_enable(scan_en),
    .gated_clk(data_low_clk)
  );

  rrx_clock_gate data_high_gate (
    .clk(clk),
    .enable(data_high_load),
    .test_enable(scan_en),
    .gated_clk(data_high_clk)
  );

  always @(posedge data_low_clk or negedge rst_n) begin
    if (!rst_n)
      data_low <= 32'd0;
    else
      data_low <= host_wait ? host_rdata[31:0] : access_wdata;
  end

  always @(posedge data_high_clk or negedge rst_n) begin
    if (!rst_n)
      data_high <= 32'd0;
    else
      data_high <= host_wait ? host_rdata[63:32] : access_wdata;
  end

  // host_req is a one-cycle start, and the command fields hold until host_done.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_req <= 1'b0;
      host_we <= 1'b0;
      host_wait <= 1'b0;
    end else begin
      host_req <= context_start;
      if (context_start) begin
        host_we <= (access_wdata == 32'd1);
        host_wait <= 1'b1;
      end else if (host_done) begin
        host_wait <= 1'b0;
      end
    end
  end

  assign host_session = context_session;
  assign host_word = context_word;
  assign host_wdata = {data_high, data_low};

  // COUNTERS
  // Slot 4g + l holds lane l's counter of group g at address 0x10 + slot.
  wire [16*16-1:0] counter_value;
  wire [15:0]      swap_total;

  for (l = 0; l < 4; l = l + 1) begin : lane_counters
    if (l < LANES) begin : used
      rrx_event_counter frames_ok_counter (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .event_pulse(frame_ok[l]),
        .value(counter_value[16*l +: 16])
      );

      rrx_event_counter frames_bad_counter (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .event_pulse(frame_bad[l]),
        .value(counter_value[16*(4+l) +: 16])
      );

      rrx_event_counter drop_full_counter (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .event_pulse(drop_full[l]),
        .value(counter_value[16*(8+l) +: 16])
      );

      rrx_event_counter drop_slot_counter (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .event_pulse(drop_slot[l]),
        .value(counter_value[16*(12+l) +: 16])
      );
    end else begin : unused
      assign counter_value[16*l +: 16] = 16'd0;
      assign counter_value[16*(4+l) +: 16] = 16'd0;
      assign counter_value[16*(8+l) +: 16] = 16'd0;
      assign counter_value[16*(12+l) +: 16] = 16'd0;
    end
  end

  rrx_event_counter swap_counter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .event_pulse(swap_done),
    .value(swap_total)
  );

  // READ
  always @(*) begin
    case (access_address)
      ADDR_ID:           access_rdata = PART_ID;
      ADDR_CONTROL:      access_rdata = control_word;
      ADDR_FLAGS:        access_rdata = flags;
      ADDR_STATE:        access_rdata = state_word;
      ADDR_SCHEDULE:     access_rdata = schedule_word;
      ADDR_NEW_SESSION:  access_rdata = session_new;
      ADDR_FRAME_CONFIG: access_rdata = {30'd0, tolerance};
      ADDR_CTX_ADDR:     access_rdata = {19'd0, context_session, 3'd0, context_word};
      ADDR_CTX_DATA_LO:  access_rdata = data_low;
      ADDR_CTX_DATA_HI:  access_rdata = data_high;
      ADDR_SWAP_COUNT:   access_rdata = {16'd0, swap_total};
      default:           access_rdata = counter_range ? {16'd0, counter_value[16*access_address[3:0] +: 16]} : 32'd0;
    endcase
  end

endmodule
