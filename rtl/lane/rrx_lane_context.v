// Context port of the lane: save and restore sequencing, set-up registers and start values.
module rrx_lane_context (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [1:0]  ctx_slot,
  input  wire        ctx_save,
  input  wire        ctx_restore,
  input  wire        ctx_new,
  output reg         ctx_req,
  output reg         ctx_we,
  output reg  [4:0]  ctx_word,
  output reg  [63:0] ctx_wdata,
  input  wire        ctx_rvalid,
  input  wire [4:0]  ctx_rword,
  input  wire [63:0] ctx_rdata,
  output reg         ctx_done,
  input  wire [63:0] word_phase,       // front-end words 8 to 10
  input  wire [63:0] word_integrators,
  input  wire [63:0] word_timing,
  output wire [4:0]  decoder_read_word,
  input  wire [63:0] decoder_read_data,
  output wire        load_valid,       // restore data in this cycle
  output wire [4:0]  load_word,
  output wire [63:0] load_data,
  output wire        busy,
  output wire        restored,
  output reg  [31:0] nominal,
  output reg  [3:0]  costas_kp,
  output reg  [3:0]  costas_ki,
  output reg  [3:0]  gardner_kp,
  output reg  [3:0]  gardner_ki,
  output reg  [3:0]  soft_shift,
  output wire [47:0] taps
);

  reg        saving;
  reg        restoring;
  reg        start_values;      // ctx_new of the restore in progress
  reg [3:0]  next_index [0:3];  // next word of each bank is 4 x index + bank
  reg [5:0]  remaining;
  reg [1:0]  predicted;         // bank whose next word is read for the save
  reg        predicted_valid;
  reg [4:0]  word_ahead;
  reg [31:0] taps_low;
  reg [15:0] taps_high;

  // RESTORE REQUESTS
  wire [3:0] slot_index = next_index[ctx_slot];
  wire restore_issue = restoring & ~slot_index[3];

  // SAVE REQUESTS
  // The decoder's words come one cycle after their address, so the port reads ahead for one bank and
  // issues when ctx_slot reaches it. After each request, or at a finished bank, it moves to the next bank,
  // which is the next slot while the slots step by one bank a cycle.
  wire [3:0] predicted_index = next_index[predicted];
  wire save_issue = saving & predicted_valid & (ctx_slot == predicted) & ~predicted_index[3];
  wire advance = save_issue | predicted_index[3];
  wire [1:0] bank_ahead = ~predicted_valid ? ctx_slot + 2'd1 : advance ? predicted + 2'd1 : predicted;
  wire [3:0] index_ahead = next_index[bank_ahead];

  assign decoder_read_word = {index_ahead[2:0], bank_ahead};

  reg [63:0] save_data;

  always @(*) begin
    case (word_ahead)
      5'd8: save_data = word_phase;
      5'd9: save_data = word_integrators;
      5'd10: save_data = word_timing;
      default: save_data = (word_ahead >= 5'd23) ? decoder_read_data : 64'd0;
    endcase
  end

  wire last_save = save_issue & (remaining == 6'd1);
  wire last_load = restoring & ctx_rvalid & (remaining == 6'd1);
  wire issue = restore_issue | save_issue;
  wire [1:0] issue_bank = saving ? predicted : ctx_slot;
  wire [3:0] issue_index = saving ? predicted_index : slot_index;

  integer b;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (b = 0; b < 4; b = b + 1)
        next_index[b] <= 4'd0;
    end else if (ctx_save) begin
      for (b = 0; b < 4; b = b + 1)
        next_index[b] <= 4'd2;
    end else if (ctx_restore) begin
      for (b = 0; b < 4; b = b + 1)
        next_index[b] <= 4'd0;
    end else if (issue) begin
      next_index[issue_bank] <= issue_index + 4'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predicted <= 2'd0;
      predicted_valid <= 1'b0;
      word_ahead <= 5'd0;
    end else begin
      predicted <= bank_ahead;
      predicted_valid <= saving & ~last_save;
      word_ahead <= {index_ahead[2:0], bank_ahead};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_req <= 1'b0;
      ctx_we <= 1'b0;
      ctx_word <= 5'd0;
    end else begin
      ctx_req <= issue;
      if (issue) begin
        ctx_we <= saving;
        ctx_word <= {issue_index[2:0], issue_bank};
      end
    end
  end

  wire wdata_clock;
  rrx_clock_gate wdata_gate (.clk(clk), .enable(save_issue), .test_enable(scan_en), .gated_clk(wdata_clock));

  always @(posedge wdata_clock or negedge rst_n) begin
    if (!rst_n)
      ctx_wdata <= 64'd0;
    else
      ctx_wdata <= save_data;
  end

  // TRANSFER STATE

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saving <= 1'b0;
      restoring <= 1'b0;
      start_values <= 1'b0;
      remaining <= 6'd0;
      ctx_done <= 1'b0;
    end else begin
      ctx_done <= last_save | last_load;
      if (ctx_save) begin
        saving <= 1'b1;
        remaining <= 6'd24;
      end else if (ctx_restore) begin
        restoring <= 1'b1;
        start_values <= ctx_new;
        remaining <= 6'd32;
      end else begin
        if (save_issue | (restoring & ctx_rvalid))
          remaining <= remaining - 6'd1;
        if (last_save)
          saving <= 1'b0;
        if (last_load)
          restoring <= 1'b0;
      end
    end
  end

  assign busy = saving | restoring;
  assign restored = last_load;

  // LOADS
  assign load_valid = restoring & ctx_rvalid;
  assign load_word = ctx_rword;
  assign load_data = (start_values & (ctx_rword >= 5'd8)) ? 64'd0 : ctx_rdata;

  // SET-UP WORDS
  wire setup_0 = load_valid & (load_word == 5'd0);
  wire setup_0_clock;
  rrx_clock_gate setup_0_gate (.clk(clk), .enable(setup_0), .test_enable(scan_en), .gated_clk(setup_0_clock));

  always @(posedge setup_0_clock or negedge rst_n) begin
    if (!rst_n) begin
      nominal <= 32'd0;
      costas_kp <= 4'd0;
      costas_ki <= 4'd0;
      gardner_kp <= 4'd0;
      gardner_ki <= 4'd0;
      soft_shift <= 4'd0;
    end else begin
      nominal <= load_data[31:0];
      costas_kp <= load_data[35:32];
      costas_ki <= load_data[39:36];
      gardner_kp <= load_data[43:40];
      gardner_ki <= load_data[47:44];
      soft_shift <= load_data[51:48];
    end
  end

  wire setup_1 = load_valid & (load_word == 5'd1);
  wire setup_1_clock;
  rrx_clock_gate setup_1_gate (.clk(clk), .enable(setup_1), .test_enable(scan_en), .gated_clk(setup_1_clock));

  always @(posedge setup_1_clock or negedge rst_n) begin
    if (!rst_n)
      taps_low <= 32'd0;
    else
      taps_low <= {load_data[59:56], load_data[51:48], load_data[43:40], load_data[35:32],
                   load_data[27:24], load_data[19:16], load_data[11:8], load_data[3:0]};
  end

  wire setup_2 = load_valid & (load_word == 5'd2);
  wire setup_2_clock;
  rrx_clock_gate setup_2_gate (.clk(clk), .enable(setup_2), .test_enable(scan_en), .gated_clk(setup_2_clock));

  always @(posedge setup_2_clock or negedge rst_n) begin
    if (!rst_n)
      taps_high <= 16'd0;
    else
      taps_high <= {load_data[27:24], load_data[19:16], load_data[11:8], load_data[3:0]};
  end

  assign taps = {taps_high, taps_low};

endmodule
