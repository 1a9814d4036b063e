// Lane stand-in that follows the lane port rules, with a freeze delay and checks of its own.
module tb_lane #(
  parameter INDEX = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [7:0]  freeze_delay,
  input  wire [7:0]  wake_delay,
  input  wire        freeze_req,
  output reg         frozen,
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
  output reg         ctx_done
);

  localparam RUN = 0;
  localparam FROZEN = 1;
  localparam SAVING = 2;
  localparam RESTORING = 3;
  localparam WAKE = 4;

  reg  [63:0] words [0:31];
  reg  [31:0] issue_edge [0:31];
  reg  [31:0] edge_count;
  reg  [2:0]  mode;
  reg         freeze_seen;
  reg  [7:0]  wait_count;
  reg  [31:0] sent;
  reg  [5:0]  loaded;
  reg         start;
  reg  [31:0] saves;
  reg  [31:0] restores;
  reg  [31:0] resumes;
  reg         restore_done;
  integer     errors;
  integer     latency_checked;
  integer     w;
  integer     pick;

  initial begin
    errors = 0;
    latency_checked = 0;
    saves = 0;
    restores = 0;
    resumes = 0;
    for (w = 0; w < 32; w = w + 1)
      words[w] = 64'd0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= WAKE;
      frozen <= 1'b0;
      freeze_seen <= 1'b1;
      wait_count <= 8'd0;
      sent <= 32'd0;
      loaded <= 6'd0;
      start <= 1'b0;
      ctx_req <= 1'b0;
      ctx_we <= 1'b0;
      ctx_word <= 5'd0;
      ctx_wdata <= 64'd0;
      ctx_done <= 1'b0;
      restore_done <= 1'b0;
      edge_count <= 32'd0;
    end else begin
      edge_count <= edge_count + 1;
      ctx_req <= 1'b0;
      ctx_we <= 1'b0;
      ctx_done <= 1'b0;
      restore_done <= 1'b0;
      freeze_seen <= freeze_req;

      if ((ctx_save || ctx_restore) && !(mode == FROZEN && frozen)) begin
        $display("LANE%0d ERROR: save or restore while not frozen at edge %0d", INDEX, edge_count);
        errors = errors + 1;
      end
      if (ctx_rvalid && mode != RESTORING) begin
        $display("LANE%0d ERROR: read data while not restoring", INDEX);
        errors = errors + 1;
      end

      case (mode)
        WAKE: begin
          if (wait_count >= wake_delay) begin
            mode <= FROZEN;
            frozen <= 1'b1;
            wait_count <= 8'd0;
          end else begin
            wait_count <= wait_count + 1;
          end
        end
        RUN: begin
          if (freeze_seen) begin
            if (wait_count >= freeze_delay) begin
              mode <= FROZEN;
              frozen <= 1'b1;
              wait_count <= 8'd0;
            end else begin
              wait_count <= wait_count + 1;
            end
          end
        end
        FROZEN: begin
          if (ctx_save) begin
            mode <= SAVING;
            sent <= 32'd0;
            saves <= saves + 1;
          end else if (ctx_restore) begin
            mode <= RESTORING;
            sent <= 32'd0;
            loaded <= 6'd0;
            start <= ctx_new;
            restores <= restores + 1;
          end else if (!freeze_seen) begin
            mode <= RUN;
            frozen <= 1'b0;
            resumes <= resumes + 1;
            // the loop state moves on while the lane runs
            for (w = 8; w < 32; w = w + 1)
              words[w] <= words[w] + {INDEX[7:0] + 8'd1, 24'd0, 32'd1};
          end
        end
        SAVING: begin
          pick = -1;
          for (w = 31; w >= 8; w = w - 1)
            if (w % 4 == ctx_slot && !sent[w])
              pick = w;
          if (pick >= 0) begin
            ctx_req <= 1'b1;
            ctx_we <= 1'b1;
            ctx_word <= pick;
            ctx_wdata <= words[pick];
            sent[pick] <= 1'b1;
            if ((sent | (32'd1 << pick)) == 32'hFFFFFF00) begin
              ctx_done <= 1'b1;
              mode <= FROZEN;
            end
          end
        end
        RESTORING: begin
          pick = -1;
          for (w = 31; w >= 0; w = w - 1)
            if (w % 4 == ctx_slot && !sent[w])
              pick = w;
          if (pick >= 0) begin
            ctx_req <= 1'b1;
            ctx_we <= 1'b0;
            ctx_word <= pick;
            sent[pick] <= 1'b1;
            issue_edge[pick] <= edge_count;
          end
          if (ctx_rvalid) begin
            if (edge_count - issue_edge[ctx_rword] != 6) begin
              $display("LANE%0d ERROR: word %0d read took %0d edges", INDEX, ctx_rword, edge_count - issue_edge[ctx_rword]);
              errors = errors + 1;
            end
            latency_checked = latency_checked + 1;
            words[ctx_rword] <= (start && ctx_rword >= 8) ? 64'd0 : ctx_rdata;
            loaded <= loaded + 1;
            if (loaded == 31) begin
              ctx_done <= 1'b1;
              restore_done <= 1'b1;
              mode <= FROZEN;
            end
          end
        end
        default: mode <= FROZEN;
      endcase
    end
  end

endmodule
