// SIZES
localparam int OUT_WIDTH = 16 * LANES;
localparam int BEATS_PER_WORD = 4 / LANES;
localparam int BEATS = 16 * BEATS_PER_WORD;
localparam int HOLDOFF = 128;
localparam int MAX_BEATS = 8192;
localparam int MAX_TOKENS = 512;
localparam int MAX_SENDS = 4096;
localparam int MAX_ACCESSES = 4096;
localparam logic [31:0] ID_VALUE = 32'h434D_0200 + LANES;

localparam logic [11:0] REG_ID = 12'h000;
localparam logic [11:0] REG_CTRL = 12'h004;
localparam logic [11:0] REG_STATUS = 12'h008;
localparam logic [11:0] REG_CLEAR = 12'h00C;
localparam logic [11:0] REG_REPLAYS = 12'h010;
localparam logic [11:0] REG_TOKENS = 12'h014;
localparam logic [11:0] REG_FILL_DROPS = 12'h018;
localparam logic [11:0] REG_DESC_DROPS = 12'h01C;

localparam logic [1:0] OKAY = 2'b00;
localparam logic [1:0] SLVERR = 2'b10;

// CLOCKS AND RESETS
logic clk = 1'b0;
logic s_axi_aclk = 1'b0;
logic rst_n = 1'b0;
logic s_axi_aresetn = 1'b0;
logic neighbour_rst_n = 1'b0;  // modelled east neighbour
logic source_rst_n = 1'b0;     // modelled descriptor source
real clk_period_ns = 0.666667;
real aclk_period_ns = 1.333333;
int unsigned edge_count = 0;
int unsigned aclk_count = 0;

initial begin : clock_core
  int period_ps;
  int low_ps;
  if (!$value$plusargs("period_ns=%f", clk_period_ns))
    clk_period_ns = 0.666667;
  period_ps = int'(clk_period_ns * 1000.0);
  low_ps = period_ps / 2;
  forever begin
    #(low_ps / 1000.0) clk = 1'b1;
    #((period_ps - low_ps) / 1000.0) clk = 1'b0;
  end
end

// The AXI clock starts with an odd offset, and its 1333 ps period drifts against 667 ps.
initial begin : clock_axi
  #0.217;
  forever begin
    #0.667 s_axi_aclk = 1'b1;
    #0.666 s_axi_aclk = 1'b0;
  end
end

always @(posedge clk) edge_count <= edge_count + 1;
always @(posedge s_axi_aclk) aclk_count <= aclk_count + 1;

// DUT
logic desc_in_valid = 1'b0;
logic desc_in_tile = 1'b0;
logic desc_in_last = 1'b0;
logic [27:0] desc_in_row = '0;
logic [127:0] desc_in_weight = '0;
logic desc_credit_out;
logic desc_out_valid;
logic desc_out_tile;
logic desc_out_last;
logic [27:0] desc_out_row;
logic [127:0] desc_out_weight;
logic desc_credit_in = 1'b0;
logic fill_valid = 1'b0;
logic fill_tile = 1'b0;
logic fill_odd = 1'b0;
logic fill_last = 1'b0;
logic [31:0] fill_addr = '0;
logic [255:0] fill_data = '0;
logic [1:0] fill_ready;
logic [11:0] s_axi_awaddr = '0;
logic s_axi_awvalid = 1'b0;
logic s_axi_awready;
logic [31:0] s_axi_wdata = '0;
logic [3:0] s_axi_wstrb = '0;
logic s_axi_wvalid = 1'b0;
logic s_axi_wready;
logic [1:0] s_axi_bresp;
logic s_axi_bvalid;
logic s_axi_bready = 1'b0;
logic [11:0] s_axi_araddr = '0;
logic s_axi_arvalid = 1'b0;
logic s_axi_arready;
logic [31:0] s_axi_rdata;
logic [1:0] s_axi_rresp;
logic s_axi_rvalid;
logic s_axi_rready = 1'b0;
logic out_valid;
logic out_last;
logic [OUT_WIDTH-1:0] out_data;
logic scan_en = 1'b0;
logic [16:0] scan_in = '0;
logic [16:0] scan_out;

// VECTORS
logic [295:0] fill_mem [MAX_BEATS];
logic [159:0] desc_mem [MAX_TOKENS];
logic [63:0] expect_mem [MAX_TOKENS * 16];
logic [31:0] info_mem [64];
logic [63:0] timing_mem [MAX_TOKENS];  // refused reads at two lanes in a stream, then at four lanes, issue cycles
int image_count = 0;
int token_count = 0;
int image_first [32];
int image_tokens [32];

task automatic load_cases(string name);
  $readmemh({"tests/cases/", name, "_fill.hex"}, fill_mem);
  $readmemh({"tests/cases/", name, "_desc.hex"}, desc_mem);
  $readmemh({"tests/cases/", name, "_exp.hex"}, expect_mem);
  $readmemh({"tests/cases/", name, "_info.hex"}, info_mem);
  $readmemh({"tests/cases/", name, "_timing.hex"}, timing_mem);
  image_count = int'(info_mem[0]);
  token_count = int'(info_mem[1]);
  if (image_count < 1 || image_count > 32 || token_count < 1 || token_count > MAX_TOKENS) begin
    $display("BENCH FAIL cannot read the vectors of %s", name);
    $fatal(1, "vectors missing");
  end
  for (int k = 0; k < image_count; k++) begin
    image_first[k] = int'(info_mem[2 + 2 * k]);
    image_tokens[k] = int'(info_mem[3 + 2 * k]);
  end
endtask

function automatic logic token_tile(int token);
  return desc_mem[token][157];
endfunction

function automatic logic token_last(int token);
  return desc_mem[token][156];
endfunction

function automatic logic [6:0] token_row(int token, int slot);
  return desc_mem[token][128 + 7 * slot +: 7];
endfunction

// ERRORS
int errors = 0;
string first_error = "";
string test_name = "none";

task automatic fail(string message);
  errors++;
  if (errors == 1)
    first_error = message;
  if (errors <= 20)
    $display("ERROR edge %0d (%0t): %s", edge_count, $realtime, message);
endtask

// BENCH STATE
logic checks_on = 1'b0;
logic junk_on = 1'b1;
logic scramble = 1'b0;
logic axi_scramble = 1'b0;
logic flush_on_reset = 1'b1;
logic strict_credits = 1'b1;
int core_low_edges = 0;
int core_high_edges = 0;
int neighbour_high_edges = 0;
int core_release_edge = 0;
int neighbour_release_edge = 0;

typedef struct {
  int image;
  int tile;         // -1: from the vectors
  int delay;        // cycles after fill_ready is seen
  logic wait_ready;
  int gap_percent;  // chance of an idle cycle between beats
  int pause_at;     // beat after which the source pauses
  int pause_length;
  int junk;         // beats of random content instead of an image
  logic junk_last;
} fill_job_t;

typedef struct {
  int token;
  int tile;
  int gap;          // idle cycles before this descriptor
  logic ignore_credit;
  logic expect_drop;
} desc_job_t;

fill_job_t fill_jobs [$];
desc_job_t desc_jobs [$];
int expect_queue [$];

// per send (index = send number)
int send_token [MAX_SENDS];
int send_tile [MAX_SENDS];
int accept_edge [MAX_SENDS];
int first_out_edge [MAX_SENDS];
int last_out_edge [MAX_SENDS];
int full_edge [MAX_SENDS];  // last edge at which the token's tile became full
int send_count = 0;
int last_send_done = -1;

int tokens_done = 0;
int words_checked = 0;
int out_beat = 0;
int last_out_any = 0;
int first_accept = -1;
int replays_expected = 0;
logic counting = 1'b1;

// fill source
logic fill_busy = 1'b0;
fill_job_t fill_now;
int fill_beat = 0;
int fill_wait = 0;
int fill_cooldown = 0;
int fill_last_edge [2];
int fill_drops_expected = 0;
int fill_images_done = 0;

// descriptor source
int source_credits_in = 0;
int source_sent = 0;
int desc_wait = 0;
logic desc_head_new = 1'b1;
logic desc_pause = 1'b0;

// east neighbour
int neighbour_delay_max = 30;
logic neighbour_tied = 1'b0;
int neighbour_due [$];
int neighbour_initial = 0;

// credit accounting since the last core reset
int credits_out = 0;
int credits_in = 0;
int first_credit_edge = -1;
int tokens_since_reset = 0;

// descriptor link history
logic [158:0] link_history1 = '0;
logic [158:0] link_history2 = '0;

// fill_ready state per tile
localparam int TILE_RESET = 0;
localparam int TILE_FREE = 1;
localparam int TILE_FULL = 2;
localparam int TILE_DRAIN = 3;
int tile_state [2];
int tile_last_pending [2];
int tile_last_accept [2];
int tile_drain_min [2];
int tile_full_edge [2];
int tile_free_edge [2];

// sample edges of the last fill beat and descriptor, and the beat allowed to meet a tile's release
int fill_sample_edge = -1;
int desc_sample_edge = -1;
logic meeting_allowed = 1'b0;
int meeting_edge = -1;

// aclk edge of the last write's AW and W handshake, and the clk edge that first samples its request
realtime write_fire_time = 0.0;
logic write_fire_open = 1'b0;
int request_edge = -1;
realtime request_gap = 0.0;

initial begin
  for (int t = 0; t < 2; t++) begin
    tile_state[t] = TILE_RESET;
    tile_last_pending[t] = 0;
    tile_last_accept[t] = 0;
    tile_drain_min[t] = 0;
    tile_full_edge[t] = 0;
    tile_free_edge[t] = 0;
    fill_last_edge[t] = 0;
  end
  for (int k = 0; k < MAX_SENDS; k++) begin
    send_token[k] = 0;
    send_tile[k] = 0;
    accept_edge[k] = 0;
    first_out_edge[k] = 0;
    last_out_edge[k] = 0;
    full_edge[k] = 0;
  end
end

function automatic logic [OUT_WIDTH-1:0] expected_beat(int token, int beat);
  logic [63:0] word;
  word = expect_mem[token * 16 + beat / BEATS_PER_WORD];
  return word[(beat % BEATS_PER_WORD) * OUT_WIDTH +: OUT_WIDTH];
endfunction

// CORE CLOCK PROCESS
// All core-side sources and monitors share one process, so their order within an edge is fixed.
always @(posedge clk) begin : core_side
  logic [158:0] link_now;
  logic sampled_valid;
  logic sampled_last;
  logic sampled_tile;
  int send;
  logic [295:0] beat;
  fill_job_t job;
  desc_job_t next;
  int tile;
  logic sending;

  // reset tracking
  if (rst_n === 1'b0) begin
    core_low_edges++;
    core_high_edges = 0;
  end else begin
    if (core_high_edges == 0)
      core_release_edge = int'(edge_count);
    core_high_edges++;
    core_low_edges = 0;
  end
  if (neighbour_rst_n === 1'b1) begin
    if (neighbour_high_edges == 0)
      neighbour_release_edge = int'(edge_count);
    neighbour_high_edges++;
  end else begin
    neighbour_high_edges = 0;
  end

  if (core_low_edges == 1) begin
    credits_out = 0;
    credits_in = 0;
    first_credit_edge = -1;
    tokens_since_reset = 0;
    replays_expected = 0;
    counting = 1'b1;
    tile_state[0] = TILE_RESET;
    tile_state[1] = TILE_RESET;
    tile_last_pending[0] = 0;
    tile_last_pending[1] = 0;
    if (flush_on_reset) begin
      expect_queue.delete();
      out_beat = 0;
      fill_jobs.delete();
      fill_busy = 1'b0;
      desc_jobs.delete();
      desc_head_new = 1'b1;
    end
  end

  // output checker
  if (checks_on && !scramble && core_low_edges != 1) begin
    if ($isunknown(out_valid)) begin
      fail("out_valid is unknown");
    end else if (out_valid) begin
      if (expect_queue.size() == 0) begin
        fail($sformatf("out_valid with no token expected (out_data %h)", out_data));
      end else begin
        send = expect_queue[0];
        if (out_beat == 0) begin
          first_out_edge[send] = int'(edge_count);
          full_edge[send] = tile_full_edge[send_tile[send]];
        end
        if (out_data !== expected_beat(send_token[send], out_beat))
          fail($sformatf("token %0d (send %0d) beat %0d: out_data %h, expected %h", send_token[send], send, out_beat,
                         out_data, expected_beat(send_token[send], out_beat)));
        if (out_last !== (out_beat == BEATS - 1))
          fail($sformatf("token %0d beat %0d: out_last %b", send_token[send], out_beat, out_last));
        words_checked++;
        out_beat++;
        last_out_any = int'(edge_count);
        if (out_beat == BEATS) begin
          out_beat = 0;
          void'(expect_queue.pop_front());
          last_out_edge[send] = int'(edge_count);
          last_send_done = send;
          tokens_done++;
          tokens_since_reset++;
          if (counting)
            replays_expected += int'(timing_mem[send_token[send]][31:16]);
          if (token_last(send_token[send]) && tile_state[send_tile[send]] == TILE_DRAIN)
            fail($sformatf("fill_ready[%0d] still low when the tile's last token left", send_tile[send]));
        end
      end
    end
  end

  // descriptor link: desc_out is desc_in two edges earlier
  link_now = {desc_in_valid, desc_in_tile, desc_in_last, desc_in_row, desc_in_weight};
  if (checks_on && !scramble && core_high_edges >= 6) begin
    if (desc_out_valid !== link_history2[158])
      fail($sformatf("desc_out_valid %b, desc_in_valid two edges earlier %b", desc_out_valid, link_history2[158]));
    else if (desc_out_valid && {desc_out_valid, desc_out_tile, desc_out_last, desc_out_row, desc_out_weight} !== link_history2)
      fail($sformatf("desc_out fields %h differ from desc_in two edges earlier %h",
                     {desc_out_valid, desc_out_tile, desc_out_last, desc_out_row, desc_out_weight}, link_history2));
  end
  link_history2 = link_history1;
  link_history1 = link_now;

  // outputs held during core reset
  // low from the second edge after rst_n falls, the third at time 0 when no edge saw it fall
  if (checks_on && core_low_edges >= (core_release_edge == 0 ? 3 : 2)) begin
    if (desc_out_valid !== 1'b0)
      fail("desc_out_valid not low during core reset");
    if (desc_credit_out !== 1'b0)
      fail("desc_credit_out not low during core reset");
    if (fill_ready !== 2'b00)
      fail($sformatf("fill_ready %b during core reset", fill_ready));
    if (out_valid !== 1'b0)
      fail("out_valid not low during core reset");
  end

  // credits sent west
  if (checks_on && !scramble && core_high_edges > 0) begin
    if ($isunknown(desc_credit_out)) begin
      fail("desc_credit_out is unknown");
    end else if (desc_credit_out) begin
      credits_out++;
      if (first_credit_edge < 0)
        first_credit_edge = int'(edge_count);
      if (core_high_edges <= HOLDOFF)
        fail($sformatf("credit sent %0d edges after the core reset release, inside the hold-off", core_high_edges));
      if (credits_out > credits_in)
        fail($sformatf("credit %0d sent west with only %0d credits received from the east", credits_out, credits_in));
      if (strict_credits && credits_out > 8 + tokens_since_reset + 2)
        fail($sformatf("credit %0d sent west with %0d tokens completed", credits_out, tokens_since_reset));
    end
  end
  if (core_high_edges > 0 && desc_credit_in === 1'b1)
    credits_in++;

  // east neighbour
  if (neighbour_rst_n !== 1'b1) begin
    neighbour_due.delete();
    neighbour_initial = 0;
    desc_credit_in <= neighbour_tied;
  end else if (scramble) begin
    desc_credit_in <= 1'($urandom_range(0, 1));
  end else if (neighbour_tied) begin
    desc_credit_in <= 1'b1;
  end else begin
    if (neighbour_high_edges == HOLDOFF + 3)
      neighbour_initial = 8;
    if (desc_out_valid === 1'b1)
      neighbour_due.push_back(int'(edge_count) + $urandom_range(0, neighbour_delay_max));
    if (neighbour_initial > 0) begin
      neighbour_initial--;
      desc_credit_in <= 1'b1;
    end else begin
      desc_credit_in <= 1'b0;
      foreach (neighbour_due[k]) begin
        if (neighbour_due[k] <= int'(edge_count)) begin
          neighbour_due.delete(k);
          desc_credit_in <= 1'b1;
          break;
        end
      end
    end
  end

  // fill_ready per tile
  sampled_valid = fill_valid;
  sampled_last = fill_last;
  sampled_tile = fill_tile;
  if (sampled_valid === 1'b1)
    fill_sample_edge = int'(edge_count);
  if (desc_in_valid === 1'b1)
    desc_sample_edge = int'(edge_count);
  if (checks_on && !scramble && core_high_edges > 0) begin
    for (int t = 0; t < 2; t++) begin
      case (tile_state[t])
        TILE_RESET: begin
          if (fill_ready[t] === 1'b1)
            tile_state[t] = TILE_FREE;
          else if (core_high_edges > 12)
            fail($sformatf("fill_ready[%0d] still low %0d edges after the core reset release", t, core_high_edges));
        end
        TILE_FREE: begin
          if (fill_ready[t] !== 1'b1)
            fail($sformatf("fill_ready[%0d] fell while the tile was free", t));
          if (sampled_valid && sampled_tile == t && sampled_last) begin
            tile_state[t] = TILE_FULL;
            tile_full_edge[t] = int'(edge_count);
            fill_last_edge[t] = int'(edge_count);
          end
        end
        TILE_FULL: begin
          if (fill_ready[t] !== 1'b0 && int'(edge_count) > tile_full_edge[t] + 1)
            fail($sformatf("fill_ready[%0d] high while the tile is full", t));
          if (sampled_valid && sampled_tile == t)
            fill_drops_expected++;
          if (tile_last_pending[t] > 0) begin
            tile_state[t] = TILE_DRAIN;
            tile_last_pending[t]--;
            tile_drain_min[t] = (tile_last_accept[t] > tile_full_edge[t] ? tile_last_accept[t] : tile_full_edge[t]) + 16;
          end
        end
        TILE_DRAIN: begin
          if (sampled_valid && sampled_tile == t) begin
            if (meeting_allowed)
              meeting_edge = int'(edge_count);
            else
              fail($sformatf("bench fault: fill beat into tile %0d while it drains", t));
          end
          if (fill_ready[t] === 1'b1) begin
            if (int'(edge_count) < tile_drain_min[t])
              fail($sformatf("fill_ready[%0d] rose before the tile's last token could issue", t));
            tile_state[t] = TILE_FREE;
            tile_free_edge[t] = int'(edge_count);
          end
        end
        default: ;
      endcase
    end
  end

  // descriptor source
  if (source_rst_n !== 1'b1) begin
    source_credits_in = 0;
    source_sent = 0;
  end
  desc_in_valid <= 1'b0;
  sending = 1'b0;
  if (scramble) begin
    desc_in_valid <= 1'($urandom_range(0, 3) == 0);
    desc_in_tile <= 1'($urandom);
    desc_in_last <= 1'($urandom);
    desc_in_row <= 28'($urandom);
    desc_in_weight <= {$urandom, $urandom, $urandom, $urandom};
  end else begin
    if (desc_jobs.size() > 0 && !desc_pause) begin
      next = desc_jobs[0];
      if (desc_head_new) begin
        desc_wait = next.gap;
        desc_head_new = 1'b0;
      end
      if (desc_wait > 0) begin
        desc_wait--;
      end else if (next.ignore_credit || (source_rst_n === 1'b1 && source_credits_in - source_sent > 0)) begin
        void'(desc_jobs.pop_front());
        desc_head_new = 1'b1;
        tile = next.tile < 0 ? int'(token_tile(next.token)) : next.tile;
        sending = 1'b1;
        desc_in_valid <= 1'b1;
        desc_in_tile <= 1'(tile);
        desc_in_last <= token_last(next.token);
        desc_in_row <= desc_mem[next.token][155:128];
        desc_in_weight <= desc_mem[next.token][127:0];
        if (source_rst_n === 1'b1)
          source_sent++;
        send = send_count;
        send_count++;
        send_token[send] = next.token;
        send_tile[send] = tile;
        accept_edge[send] = int'(edge_count) + 1;
        if (first_accept < 0)
          first_accept = int'(edge_count) + 1;
        if (!next.expect_drop) begin
          expect_queue.push_back(send);
          if (token_last(next.token)) begin
            tile_last_pending[tile]++;
            tile_last_accept[tile] = int'(edge_count) + 1;
          end
        end
      end
    end
    if (junk_on && !sending) begin
      desc_in_tile <= 1'($urandom);
      desc_in_last <= 1'($urandom);
      desc_in_row <= 28'($urandom);
      desc_in_weight <= {$urandom, $urandom, $urandom, $urandom};
    end
  end
  if (source_rst_n === 1'b1 && desc_credit_out === 1'b1 && !scramble)
    source_credits_in++;
  if (checks_on && strict_credits && source_credits_in - source_sent > 8)
    fail($sformatf("source holds %0d credits", source_credits_in - source_sent));

  // fill source
  fill_valid <= 1'b0;
  if (scramble) begin
    fill_valid <= 1'($urandom_range(0, 1));
    fill_tile <= 1'($urandom);
    fill_odd <= 1'($urandom);
    fill_last <= 1'($urandom_range(0, 15) == 0);
    fill_addr <= $urandom;
    for (int k = 0; k < 8; k++)
      fill_data[32 * k +: 32] <= $urandom;
  end else begin
    if (fill_cooldown > 0)
      fill_cooldown--;
    if (!fill_busy && fill_cooldown == 0 && fill_jobs.size() > 0) begin
      job = fill_jobs[0];
      tile = job.tile < 0 ? int'(fill_mem[512 * job.image][291]) : job.tile;
      if (!job.wait_ready || fill_ready[tile] === 1'b1) begin
        void'(fill_jobs.pop_front());
        fill_now = job;
        fill_now.tile = tile;
        fill_busy = 1'b1;
        fill_beat = 0;
        fill_wait = job.delay;
      end
    end
    if (fill_busy) begin
      if (fill_wait > 0) begin
        fill_wait--;
      end else if (fill_now.gap_percent > 0 && $urandom_range(0, 99) < fill_now.gap_percent) begin
      end else begin
        if (fill_now.junk > 0) begin
          fill_valid <= 1'b1;
          fill_tile <= 1'(fill_now.tile);
          fill_odd <= 1'($urandom);
          fill_last <= fill_now.junk_last && fill_beat == fill_now.junk - 1;
          fill_addr <= $urandom;
          for (int k = 0; k < 8; k++)
            fill_data[32 * k +: 32] <= $urandom;
        end else begin
          beat = fill_mem[512 * fill_now.image + fill_beat];
          fill_valid <= 1'b1;
          fill_tile <= 1'(fill_now.tile);
          fill_odd <= beat[290];
          fill_last <= beat[289];
          fill_addr <= beat[287:256];
          fill_data <= beat[255:0];
        end
        if (fill_beat == fill_now.pause_at)
          fill_wait = fill_now.pause_length;
        fill_beat++;
        if (fill_beat == (fill_now.junk > 0 ? fill_now.junk : 512)) begin
          fill_busy = 1'b0;
          fill_cooldown = 3;
          if (fill_now.junk == 0)
            fill_images_done++;
        end
      end
    end
  end
end

// AXI4-LITE MASTER AND MONITOR
localparam int ACCESS_READ = 0;
localparam int ACCESS_WRITE = 1;
localparam int ACCESS_PAIR = 2;  // write and read presented in the same cycle
localparam int ACCESS_READ_FIRST = 3;  // read, then the write w_delay cycles later

typedef struct {
  int kind;
  logic [11:0] addr;
  logic [31:0] data;
  logic [3:0] strb;
  logic [11:0] read_addr;
  int w_delay;      // W after AW (negative: AW after W)
  int ready_delay;  // cycles before bready/rready
} access_t;

access_t access_queue [$];
int access_count = 0;
logic access_done [MAX_ACCESSES];
logic access_aborted [MAX_ACCESSES];
logic [1:0] access_bresp [MAX_ACCESSES];
logic [1:0] access_rresp [MAX_ACCESSES];
logic [31:0] access_rdata [MAX_ACCESSES];
int access_start [MAX_ACCESSES];
int access_end [MAX_ACCESSES];
int access_b_edge [MAX_ACCESSES];
int access_r_edge [MAX_ACCESSES];

int axi_low_edges = 0;
int axi_high_edges = 0;
logic axi_busy = 1'b0;
logic write_fired = 1'b0;
access_t axi_now;
int axi_id = 0;
int axi_age = 0;
logic aw_pending = 1'b0;
logic w_pending = 1'b0;
logic ar_pending = 1'b0;
logic aw_done = 1'b0;
logic w_done = 1'b0;
logic ar_done = 1'b0;
logic b_done = 1'b0;
logic r_done = 1'b0;
int aw_wait = 0;
int w_wait = 0;
logic b_ready = 1'b0;
logic r_ready = 1'b0;
int b_wait = 0;
int r_wait = 0;
logic b_seen = 1'b0;
logic r_seen = 1'b0;
logic [1:0] b_hold_resp = '0;
logic [33:0] r_hold = '0;

initial begin
  for (int k = 0; k < MAX_ACCESSES; k++) begin
    access_done[k] = 1'b0;
    access_aborted[k] = 1'b0;
    access_bresp[k] = '0;
    access_rresp[k] = '0;
    access_rdata[k] = '0;
    access_start[k] = 0;
    access_end[k] = 0;
    access_b_edge[k] = 0;
    access_r_edge[k] = 0;
  end
end

always @(posedge s_axi_aclk) begin : axi_side
  if (s_axi_aresetn === 1'b0) begin
    axi_low_edges++;
    axi_high_edges = 0;
  end else begin
    axi_high_edges++;
    axi_low_edges = 0;
  end

  // no port takes or gives a transfer during the AXI reset
  if (checks_on && axi_low_edges >= 3) begin
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
      fail("AXI ready high during the AXI reset");
    if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
      fail("AXI response valid during the AXI reset");
  end

  if (s_axi_aresetn !== 1'b1) begin
    if (axi_busy) begin
      access_aborted[axi_id] = 1'b1;
      access_done[axi_id] = 1'b1;
      access_end[axi_id] = int'(aclk_count);
      axi_busy = 1'b0;
    end
    aw_pending = 1'b0;
    w_pending = 1'b0;
    ar_pending = 1'b0;
    b_ready = 1'b0;
    r_ready = 1'b0;
    b_seen = 1'b0;
    r_seen = 1'b0;
    if (axi_scramble) begin
      s_axi_awvalid <= 1'($urandom);
      s_axi_wvalid <= 1'($urandom);
      s_axi_arvalid <= 1'($urandom);
      s_axi_bready <= 1'($urandom);
      s_axi_rready <= 1'($urandom);
      s_axi_awaddr <= 12'($urandom);
      s_axi_araddr <= 12'($urandom);
      s_axi_wdata <= $urandom;
      s_axi_wstrb <= 4'($urandom);
    end else begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_rready <= 1'b0;
    end
  end else begin
    // responses against requests
    if (checks_on && !scramble) begin
      if (s_axi_bvalid === 1'b1 && !(axi_busy && aw_done && w_done && !b_done))
        fail($sformatf("write response without an open write (bresp %b)", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && !(axi_busy && ar_done && !r_done))
        fail($sformatf("read response without an open read (rdata %h)", s_axi_rdata));
      if (b_seen && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_hold_resp))
        fail("bvalid or bresp changed before bready");
      if (r_seen && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_hold))
        fail("rvalid, rresp or rdata changed before rready");
    end
    b_seen = 1'b0;
    r_seen = 1'b0;

    if (axi_busy) begin
      axi_age++;
      write_fired = aw_done && w_done;
      if (aw_pending && s_axi_awready === 1'b1) begin
        aw_pending = 1'b0;
        aw_done = 1'b1;
      end
      if (w_pending && s_axi_wready === 1'b1) begin
        w_pending = 1'b0;
        w_done = 1'b1;
      end
      if (!write_fired && aw_done && w_done) begin
        write_fire_time = $realtime;
        write_fire_open = 1'b1;
      end
      if (ar_pending && s_axi_arready === 1'b1) begin
        ar_pending = 1'b0;
        ar_done = 1'b1;
      end
      if (b_ready && s_axi_bvalid === 1'b1) begin
        b_ready = 1'b0;
        b_done = 1'b1;
        access_bresp[axi_id] = s_axi_bresp;
        access_b_edge[axi_id] = int'(aclk_count);
      end else if (s_axi_bvalid === 1'b1) begin
        b_seen = 1'b1;
        b_hold_resp = s_axi_bresp;
      end
      if (r_ready && s_axi_rvalid === 1'b1) begin
        r_ready = 1'b0;
        r_done = 1'b1;
        access_rresp[axi_id] = s_axi_rresp;
        access_rdata[axi_id] = s_axi_rdata;
        access_r_edge[axi_id] = int'(aclk_count);
      end else if (s_axi_rvalid === 1'b1) begin
        r_seen = 1'b1;
        r_hold = {s_axi_rresp, s_axi_rdata};
      end
      if (aw_wait > 0) begin
        aw_wait--;
        if (aw_wait == 0)
          aw_pending = 1'b1;
      end
      if (w_wait > 0) begin
        w_wait--;
        if (w_wait == 0)
          w_pending = 1'b1;
      end
      if (aw_done && w_done && !b_done && !b_ready) begin
        if (b_wait > 0)
          b_wait--;
        else
          b_ready = 1'b1;
      end
      if (ar_done && !r_done && !r_ready) begin
        if (r_wait > 0)
          r_wait--;
        else
          r_ready = 1'b1;
      end
      if ((axi_now.kind == ACCESS_READ || (aw_done && w_done && b_done))
          && (axi_now.kind == ACCESS_WRITE || (ar_done && r_done))) begin
        access_done[axi_id] = 1'b1;
        access_end[axi_id] = int'(aclk_count);
        axi_busy = 1'b0;
      end else if (axi_age > 400) begin
        fail($sformatf("AXI access %0d to %h got no answer", axi_id, axi_now.addr));
        access_aborted[axi_id] = 1'b1;
        access_done[axi_id] = 1'b1;
        axi_busy = 1'b0;
        aw_pending = 1'b0;
        w_pending = 1'b0;
        ar_pending = 1'b0;
        b_ready = 1'b0;
        r_ready = 1'b0;
      end
    end

    // next access in the cycle after the last one ends
    if (!axi_busy && access_queue.size() > 0) begin
      axi_now = access_queue.pop_front();
      axi_id = access_count;
      access_count++;
      axi_busy = 1'b1;
      axi_age = 0;
      access_start[axi_id] = int'(aclk_count) + 1;
      aw_done = axi_now.kind == ACCESS_READ;
      w_done = axi_now.kind == ACCESS_READ;
      b_done = axi_now.kind == ACCESS_READ;
      ar_done = axi_now.kind == ACCESS_WRITE;
      r_done = axi_now.kind == ACCESS_WRITE;
      aw_wait = 0;
      w_wait = 0;
      if (axi_now.kind == ACCESS_READ_FIRST) begin
        aw_pending = 1'b0;
        w_pending = 1'b0;
        aw_wait = axi_now.w_delay;
        w_wait = axi_now.w_delay;
      end else if (axi_now.kind != ACCESS_READ) begin
        aw_pending = axi_now.w_delay >= 0;
        w_pending = axi_now.w_delay <= 0;
        if (axi_now.w_delay > 0)
          w_wait = axi_now.w_delay;
        if (axi_now.w_delay < 0)
          aw_wait = -axi_now.w_delay;
      end
      ar_pending = axi_now.kind != ACCESS_WRITE;
      b_wait = axi_now.ready_delay;
      r_wait = axi_now.ready_delay;
    end

    s_axi_awvalid <= aw_pending;
    s_axi_wvalid <= w_pending;
    s_axi_arvalid <= ar_pending;
    s_axi_bready <= b_ready;
    s_axi_rready <= r_ready;
    if (aw_pending || w_pending) begin
      s_axi_awaddr <= axi_now.addr;
      s_axi_wdata <= axi_now.data;
      s_axi_wstrb <= axi_now.strb;
    end else if (junk_on) begin
      s_axi_awaddr <= 12'($urandom);
      s_axi_wdata <= $urandom;
      s_axi_wstrb <= 4'($urandom);
    end
    if (ar_pending)
      s_axi_araddr <= axi_now.kind >= ACCESS_PAIR ? axi_now.read_addr : axi_now.addr;
    else if (junk_on)
      s_axi_araddr <= 12'($urandom);
  end
end

// TEST HELPERS
task automatic cycles(int count);
  repeat (count) @(negedge clk);
endtask

task automatic aclk_cycles(int count);
  repeat (count) @(negedge s_axi_aclk);
endtask

function automatic fill_job_t fill_job(int image, int tile = -1, int delay = 0);
  fill_job_t job;
  job.image = image;
  job.tile = tile;
  job.delay = delay;
  job.wait_ready = 1'b1;
  job.gap_percent = 0;
  job.pause_at = -1;
  job.pause_length = 0;
  job.junk = 0;
  job.junk_last = 1'b0;
  return job;
endfunction

task automatic push_fill(int image, int tile = -1, int delay = 0);
  fill_jobs.push_back(fill_job(image, tile, delay));
endtask

task automatic push_junk(int tile, int count, logic last);
  fill_job_t job;
  job = fill_job(0, tile, 0);
  job.wait_ready = 1'b0;
  job.junk = count;
  job.junk_last = last;
  fill_jobs.push_back(job);
endtask

function automatic desc_job_t desc_job(int token, int gap = 0);
  desc_job_t job;
  job.token = token;
  job.tile = -1;
  job.gap = gap;
  job.ignore_credit = 1'b0;
  job.expect_drop = 1'b0;
  return job;
endfunction

task automatic push_desc(int token, int gap = 0, int tile = -1);
  desc_job_t job;
  job = desc_job(token, gap);
  job.tile = tile;
  desc_jobs.push_back(job);
endtask

task automatic push_image_tokens(int image, int tile = -1);
  for (int k = 0; k < image_tokens[image]; k++)
    push_desc(image_first[image] + k, 0, tile);
endtask

task automatic wait_fill_idle(int limit = 20000);
  int waited = 0;
  while ((fill_busy || fill_jobs.size() > 0) && waited < limit) begin
    @(negedge clk);
    waited++;
  end
  if (waited >= limit)
    fail("fill source did not finish");
endtask

task automatic wait_tokens(int limit = 40000);
  int waited = 0;
  while ((desc_jobs.size() > 0 || expect_queue.size() > 0) && waited < limit) begin
    @(negedge clk);
    waited++;
  end
  if (waited >= limit)
    fail($sformatf("tokens did not finish: %0d descriptors unsent, %0d tokens without output",
                   desc_jobs.size(), expect_queue.size()));
endtask

task automatic wait_sent(int limit = 2000);
  int waited = 0;
  while (desc_jobs.size() > 0 && waited < limit) begin
    @(negedge clk);
    waited++;
  end
  if (waited >= limit)
    fail($sformatf("%0d descriptors not sent", desc_jobs.size()));
endtask

task automatic wait_credits(int count, int limit = 2000);
  int waited = 0;
  while (source_credits_in - source_sent < count && waited < limit) begin
    @(negedge clk);
    waited++;
  end
  if (waited >= limit)
    fail($sformatf("source holds %0d credits, waited for %0d", source_credits_in - source_sent, count));
endtask

task automatic wait_idle(int limit = 40000);
  wait_fill_idle(limit);
  wait_tokens(limit);
  cycles(4);
endtask

// AXI access, returns its number
task automatic axi_start(int kind, logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                         logic [11:0] read_addr, int w_delay, int ready_delay, output int id);
  access_t access;
  access.kind = kind;
  access.addr = addr;
  access.data = data;
  access.strb = strb;
  access.read_addr = read_addr;
  access.w_delay = w_delay;
  access.ready_delay = ready_delay;
  id = access_count + access_queue.size();
  access_queue.push_back(access);
endtask

task automatic axi_wait(int id, int limit = 600);
  int waited = 0;
  while (!(id < access_count && access_done[id]) && waited < limit) begin
    @(negedge s_axi_aclk);
    waited++;
  end
  if (waited >= limit)
    fail($sformatf("AXI access %0d did not finish", id));
endtask

task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, input int ready_delay = 0);
  int id;
  axi_start(ACCESS_READ, addr, 0, 0, 0, 0, ready_delay, id);
  axi_wait(id);
  data = access_rdata[id];
  resp = access_aborted[id] ? 2'bxx : access_rresp[id];
endtask

task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp,
                         input int w_delay = 0, input int ready_delay = 0);
  int id;
  axi_start(ACCESS_WRITE, addr, data, strb, 0, w_delay, ready_delay, id);
  axi_wait(id);
  resp = access_aborted[id] ? 2'bxx : access_bresp[id];
endtask

task automatic expect_read(logic [11:0] addr, logic [31:0] value, string what);
  logic [31:0] data;
  logic [1:0] resp;
  axi_read(addr, data, resp);
  if (resp !== OKAY)
    fail($sformatf("%s: read of %h answered %b", what, addr, resp));
  else if (data !== value)
    fail($sformatf("%s: read of %h gave %h, expected %h", what, addr, data, value));
endtask

task automatic expect_write(logic [11:0] addr, logic [31:0] value, logic [3:0] strb, string what);
  logic [1:0] resp;
  axi_write(addr, value, strb, resp);
  if (resp !== OKAY)
    fail($sformatf("%s: write of %h answered %b", what, addr, resp));
endtask

task automatic read_value(logic [11:0] addr, output logic [31:0] data);
  logic [1:0] resp;
  axi_read(addr, data, resp);
  if (resp !== OKAY)
    fail($sformatf("read of %h answered %b", addr, resp));
endtask

// Polls ID until the core answers, after a reset of either side.
task automatic wait_core_ready(string what, int limit = 60);
  logic [31:0] data;
  logic [1:0] resp;
  int tries = 0;
  resp = SLVERR;
  while (resp !== OKAY && tries < limit) begin
    axi_read(REG_ID, data, resp);
    if (resp !== OKAY && resp !== SLVERR)
      fail($sformatf("%s: ID read answered %b", what, resp));
    tries++;
  end
  if (resp !== OKAY)
    fail($sformatf("%s: registers still answer SLVERR", what));
  else if (data !== ID_VALUE)
    fail($sformatf("%s: ID %h", what, data));
  axi_read(REG_ID, data, resp);
  if (resp !== OKAY || data !== ID_VALUE)
    fail($sformatf("%s: ID read after the first OKAY gave %h/%b", what, data, resp));
endtask

// Resets of the instance, its east neighbour and its source; offsets in clk cycles from the core release.
// Reset pins change at falling edges, away from the edges that sample them.
task automatic row_reset(int length, int neighbour_offset = 0, int source_offset = 0);
  int early;
  early = 0;
  if (-neighbour_offset > early)
    early = -neighbour_offset;
  if (-source_offset > early)
    early = -source_offset;
  @(negedge clk);
  rst_n = 1'b0;
  neighbour_rst_n = 1'b0;
  source_rst_n = 1'b0;
  fork
    begin
      repeat (length + early) @(negedge clk);
      rst_n = 1'b1;
    end
    begin
      repeat (length + early + neighbour_offset) @(negedge clk);
      neighbour_rst_n = 1'b1;
    end
    begin
      repeat (length + early + source_offset) @(negedge clk);
      source_rst_n = 1'b1;
    end
  join
endtask

// AXI reset of at least four s_axi_aclk and eight clk cycles
task automatic axi_reset_min();
  int start;
  @(negedge s_axi_aclk);
  s_axi_aresetn = 1'b0;
  start = int'(edge_count);
  repeat (4) @(negedge s_axi_aclk);
  while (int'(edge_count) - start < 8)
    @(negedge s_axi_aclk);
  s_axi_aresetn = 1'b1;
endtask

task automatic axi_reset(int length);
  @(negedge s_axi_aclk);
  s_axi_aresetn = 1'b0;
  repeat (length) @(negedge s_axi_aclk);
  s_axi_aresetn = 1'b1;
endtask

// Start of every run: both resets from time 0, no clock edge before them.
task automatic bring_up(int core_length = 40, int axi_length = 12);
  fork
    begin
      repeat (axi_length) @(negedge s_axi_aclk);
      s_axi_aresetn = 1'b1;
    end
    begin
      repeat (core_length) @(negedge clk);
      rst_n = 1'b1;
      neighbour_rst_n = 1'b1;
      source_rst_n = 1'b1;
    end
  join
  checks_on = 1'b1;
  wait_core_ready("bring-up");
endtask

task automatic check_counters(logic [31:0] tokens, logic [31:0] fill_drops, logic [31:0] desc_drops, string what);
  if (LANES == 4)
    expect_read(REG_REPLAYS, replays_expected, {what, " REPLAYS"});
  expect_read(REG_TOKENS, tokens, {what, " TOKENS"});
  expect_read(REG_FILL_DROPS, fill_drops, {what, " FILL_DROPS"});
  expect_read(REG_DESC_DROPS, desc_drops, {what, " DESC_DROPS"});
endtask

// Interval between the out_last of a send and that of the send before it, when the token was queued and its
// tile full before the last read of the token before it (16 edges ahead of its out_last).
function automatic int issue_interval(int send);
  int last_read;
  if (send == 0 || last_out_edge[send - 1] == 0 || last_out_edge[send] == 0)
    return -1;
  last_read = last_out_edge[send - 1] - 16;
  if (accept_edge[send] + 4 > last_read || full_edge[send] + 4 > last_read)
    return -1;
  return last_out_edge[send] - last_out_edge[send - 1];
endfunction

// At four lanes every token queued in time takes exactly the issue cycles of the model.
task automatic check_intervals(int first_send, output int measured, output int worst);
  int interval;
  measured = 0;
  worst = 0;
  for (int send = first_send + 1; send < send_count; send++) begin
    interval = issue_interval(send);
    if (interval < 0)
      continue;
    measured++;
    if (interval > worst)
      worst = interval;
    if (LANES == 4 && interval != int'(timing_mem[send_token[send]][15:0]))
      fail($sformatf("token %0d (send %0d) took %0d cycles after the one before, the model %0d", send_token[send], send,
                     interval, timing_mem[send_token[send]][15:0]));
    if (LANES == 2 && interval != BEATS)
      fail($sformatf("token %0d (send %0d) took %0d cycles after the one before", send_token[send], send, interval));
  end
endtask

// First word of a token into an idle instance: 18 cycles, one more for each extra row in the busiest bank.
function automatic int first_word_expected(int token);
  int most;
  int count;
  most = 1;
  for (int s = 0; s < 4; s++) begin
    count = 0;
    for (int t = 0; t < 4; t++)
      if (token_row(token, t)[2:0] == token_row(token, s)[2:0])
        count++;
    if (count > most)
      most = count;
  end
  return 17 + most;
endfunction

function automatic logic one_bank(int token);
  return token_row(token, 0)[2:0] == token_row(token, 1)[2:0] && token_row(token, 0)[2:0] == token_row(token, 2)[2:0]
         && token_row(token, 0)[2:0] == token_row(token, 3)[2:0];
endfunction

string summary = "";

// WORKLOAD
task automatic test_workload();
  int measured;
  int worst;
  real per_token;
  real limit;
  logic [31:0] replays;
  junk_on = 1'b0;
  load_cases("workload");
  bring_up();
  for (int k = 0; k < image_count; k++)
    push_fill(k, -1, 1 + $urandom_range(0, 9));

  // the first tile is full before the first descriptor, so no first fill is counted
  while (fill_images_done < 1)
    cycles(1);
  wait_credits(8);
  for (int k = 0; k < image_count; k++)
    push_image_tokens(k);
  wait_idle();

  check_intervals(0, measured, worst);
  if (measured < token_count / 2)
    fail($sformatf("only %0d of %0d tokens ran back to back", measured, token_count));
  per_token = real'(last_out_any - first_accept) / real'(token_count);
  $display("FIGURE cycles_per_token %.3f", per_token);
  $display("FIGURE workload_start_ns %.1f", real'(first_accept) * clk_period_ns);
  $display("FIGURE workload_end_ns %.1f", real'(last_out_any) * clk_period_ns);
  limit = 18.0 * real'(BEATS_PER_WORD);
  if (per_token > limit)
    fail($sformatf("cycles_per_token %.3f above %.1f", per_token, limit));
  if (LANES == 2 && measured == token_count - 1) begin
    replays_expected = 0;
    for (int k = 0; k < token_count; k++)
      replays_expected += int'(timing_mem[k][47:32]);
    expect_read(REG_REPLAYS, replays_expected, "workload REPLAYS of an unbroken stream");
  end
  if (tokens_done != token_count)
    fail($sformatf("%0d of %0d tokens came out", tokens_done, token_count));
  check_counters(token_count, 0, 0, "workload");
  read_value(REG_REPLAYS, replays);
  if (replays == 0)
    fail("REPLAYS stayed 0 under random routing");
  summary = $sformatf("%0d tokens over %0d tiles, %.3f cycles per token, %0d replays, %0d timed back to back",
                      tokens_done, image_count, per_token, replays, measured);
endtask

// LATENCY
task automatic test_latency();
  int send;
  int latency [2];
  load_cases("latency");
  bring_up();
  push_fill(0, -1, 0);
  wait_fill_idle();
  wait_credits(2);
  for (int k = 0; k < 2; k++) begin
    cycles(150);
    send = send_count;
    push_desc(k);
    wait_tokens();
    latency[k] = first_out_edge[send] - accept_edge[send];
    if (latency[k] != 18)
      fail($sformatf("token %0d: first word %0d cycles after its descriptor, expected 18", k, latency[k]));
    if (last_out_edge[send] - first_out_edge[send] != BEATS - 1)
      fail($sformatf("token %0d: %0d beats took %0d cycles", k, BEATS, last_out_edge[send] - first_out_edge[send] + 1));
  end
  $display("FIGURE first_word_cycles %0d", latency[0]);
  check_counters(2, 0, 0, "latency");
  expect_read(REG_REPLAYS, 0, "latency REPLAYS");
  summary = $sformatf("first word after %0d and %0d cycles", latency[0], latency[1]);
endtask

// FORCED COLLISIONS
task automatic test_collide();
  int interval;
  int measured;
  int one_bank_measured;
  int worst;
  int slowest;
  logic [31:0] replays;
  slowest = BEATS > 19 ? BEATS : 19;
  load_cases("collide");
  bring_up();
  push_fill(0, -1, 2);
  push_fill(1, -1, 2);
  while (fill_images_done < 1)
    cycles(1);
  wait_credits(8);
  push_image_tokens(0);
  while (fill_images_done < 2)
    cycles(1);
  push_image_tokens(1);
  wait_idle();

  check_intervals(0, measured, worst);
  one_bank_measured = 0;
  for (int send = 1; send < send_count; send++) begin
    interval = issue_interval(send);
    if (interval < 0 || !one_bank(send_token[send]))
      continue;
    one_bank_measured++;
    if (interval != slowest)
      fail($sformatf("token %0d with all rows in one bank took %0d cycles, expected %0d", send_token[send], interval,
                     slowest));
  end
  if (one_bank_measured < 4 || measured < 40)
    fail($sformatf("only %0d back-to-back tokens measured (%0d with one bank)", measured, one_bank_measured));
  check_counters(token_count, 0, 0, "collide");
  read_value(REG_REPLAYS, replays);
  if (replays == 0)
    fail("REPLAYS stayed 0 with forced collisions");
  summary = $sformatf("%0d tokens, %0d timed back to back, worst %0d cycles, %0d replays", tokens_done, measured,
                      worst, replays);
endtask

// WEIGHT MASKS
task automatic test_masks();
  int measured;
  int worst;
  neighbour_tied = 1'b1;
  load_cases("masks");
  bring_up();
  for (int k = 0; k < image_count; k++)
    push_fill(k, -1, 3);
  for (int k = 0; k < image_count; k++) begin
    while (fill_images_done < k + 1)
      cycles(1);
    push_image_tokens(k);
  end
  wait_idle();
  check_intervals(0, measured, worst);
  check_counters(token_count, 0, 0, "masks");
  summary = $sformatf("%0d tokens with masked and special weights and rounding probes", tokens_done);
endtask

// TILE OWNERSHIP
task automatic test_tiles();
  int measured;
  int worst;
  int base;
  int send;
  int done_before;
  int words_before;
  fill_job_t job;
  logic [31:0] status;
  load_cases("tiles");
  bring_up();

  // source pauses mid-tile, fill source writes as soon as fill_ready allows
  for (int k = 0; k < 4; k++)
    push_fill(k, -1, 0);
  while (fill_images_done < 1)
    cycles(1);
  for (int k = 0; k < image_tokens[0]; k++)
    push_desc(image_first[0] + k, k == 20 ? 400 : 0);
  for (int k = 0; k < image_tokens[1]; k++)
    push_desc(image_first[1] + k, k == 10 ? 300 : 0);
  push_image_tokens(2);
  push_image_tokens(3);
  wait_idle();
  if (fill_images_done != 4)
    fail("tiles: the fill source did not write every tile");

  // fills into a full tile are dropped
  push_fill(0, 0, 0);
  wait_fill_idle();
  cycles(3);
  if (tile_state[0] != TILE_FULL)
    fail("tiles: tile 0 not full after its last beat");
  push_junk(0, 5, 1'b1);
  wait_fill_idle();
  base = image_first[0];
  for (int k = 0; k < 16; k++)
    push_desc(base + k);
  while (tokens_done < 4 * 32 + 4)
    cycles(1);
  push_junk(0, 3, 1'b0);
  wait_fill_idle();
  for (int k = 16; k < 32; k++)
    push_desc(base + k);
  wait_idle();
  if (fill_drops_expected != 8)
    fail($sformatf("tiles: bench counted %0d dropped beats", fill_drops_expected));
  expect_read(REG_FILL_DROPS, 8, "tiles FILL_DROPS");

  // descriptors for a free tile wait until it is full
  done_before = tokens_done;
  words_before = words_checked;
  base = image_first[1];
  send = send_count;
  for (int k = 0; k < 5; k++)
    push_desc(base + k);
  cycles(300);
  if (words_checked != words_before)
    fail("tiles: output for a tile that was never filled");
  read_value(REG_STATUS, status);
  if (status[7:4] != 5 || status[1] !== 1'b1 || status[9] !== 1'b0)
    fail($sformatf("tiles: STATUS %h with five descriptors waiting for tile 1", status));
  job = fill_job(1, 1, 0);
  job.gap_percent = 30;
  fill_jobs.push_back(job);
  wait_fill_idle();
  for (int k = 5; k < 32; k++)
    push_desc(base + k);
  wait_idle();
  if (first_out_edge[send] < fill_last_edge[1] + 16)
    fail($sformatf("tiles: first word at edge %0d, the tile's last beat at %0d", first_out_edge[send],
                   fill_last_edge[1]));
  check_intervals(0, measured, worst);
  check_counters(tokens_done, 8, 0, "tiles");
  summary = $sformatf("%0d tokens, 8 dropped beats, 5 descriptors held for a free tile", tokens_done);
endtask

// QUEUE OVERFLOW
task automatic test_overflow();
  int measured;
  int worst;
  desc_job_t job;
  logic [31:0] status;
  load_cases("overflow");
  bring_up();
  wait_credits(8);
  for (int k = 0; k < 12; k++) begin
    job = desc_job(image_first[0] + k);
    job.ignore_credit = 1'b1;
    job.expect_drop = k >= 8;
    desc_jobs.push_back(job);
  end
  wait_sent();
  cycles(10);
  expect_read(REG_DESC_DROPS, 4, "overflow DESC_DROPS");
  read_value(REG_STATUS, status);
  if (status[7:4] != 8)
    fail($sformatf("overflow: STATUS %h, expected eight queued descriptors", status));
  push_fill(0, -1, 0);
  push_fill(1, -1, 0);
  for (int k = 8; k < 32; k++)
    push_desc(image_first[0] + k);
  while (fill_images_done < 2)
    cycles(1);
  push_image_tokens(1);
  wait_idle();
  check_intervals(0, measured, worst);
  check_counters(64, 0, 4, "overflow");
  summary = $sformatf("%0d tokens, 4 descriptors dropped at a full queue", tokens_done);
endtask

// STAGGERED RESET RELEASE
task automatic test_stagger();
  int offsets [5][2];
  int latest;
  int done_before;
  offsets = '{'{30, 50}, '{-25, -10}, '{33, -30}, '{0, 0}, '{-64, -64}};
  load_cases("stagger");
  bring_up();
  for (int scenario = 0; scenario < 5; scenario++) begin
    row_reset(40, offsets[scenario][0], offsets[scenario][1]);
    cycles(2);
    wait_credits(8, 600);
    latest = core_release_edge + HOLDOFF + 8;
    if (neighbour_release_edge + HOLDOFF + 3 + 8 + 4 > latest)
      latest = neighbour_release_edge + HOLDOFF + 3 + 8 + 4;
    if (first_credit_edge > latest)
      fail($sformatf("stagger %0d: first credit at edge %0d, core released at %0d, neighbour at %0d", scenario,
                     first_credit_edge, core_release_edge, neighbour_release_edge));
    cycles(100);
    if (source_credits_in - source_sent != 8)
      fail($sformatf("stagger %0d: source holds %0d credits", scenario, source_credits_in - source_sent));
    done_before = tokens_done;
    push_fill(0, -1, 0);
    wait_fill_idle();
    push_image_tokens(0);
    wait_idle();
    cycles(60);
    if (tokens_done - done_before != image_tokens[0])
      fail($sformatf("stagger %0d: %0d tokens came out", scenario, tokens_done - done_before));
    if (source_credits_in - source_sent != 8)
      fail($sformatf("stagger %0d: source holds %0d credits after the tokens", scenario, source_credits_in - source_sent));
  end
  summary = $sformatf("5 release orders, %0d tokens", tokens_done);
endtask

// LONG IDLE
task automatic test_idle();
  int measured;
  int worst;
  fill_job_t job;
  int send;
  int idle_sends [3];
  int base;
  load_cases("idle");
  bring_up();
  job = fill_job(0, -1, 0);
  job.pause_at = 0;
  job.pause_length = 2000;
  fill_jobs.push_back(job);
  wait_fill_idle();
  wait_credits(8);
  base = image_first[0];
  cycles(2000);
  send = send_count;
  push_desc(base);
  wait_tokens();
  if (first_out_edge[send] - accept_edge[send] != first_word_expected(base))
    fail($sformatf("idle: first word %0d cycles after a descriptor that followed a long idle, expected %0d",
                   first_out_edge[send] - accept_edge[send], first_word_expected(base)));
  idle_sends[0] = send;
  idle_sends[1] = send_count + 15;
  for (int k = 1; k < 32; k++)
    push_desc(base + k, k == 16 ? 2000 : 0);
  push_fill(1, -1, 2000);
  wait_fill_idle();
  base = image_first[1];
  idle_sends[2] = send_count;
  push_desc(base, 2000);
  for (int k = 1; k < 32; k++)
    push_desc(base + k);
  wait_idle();
  for (int k = 1; k < 3; k++) begin
    send = idle_sends[k];
    if (first_out_edge[send] - accept_edge[send] != first_word_expected(send_token[send]))
      fail($sformatf("idle: token %0d first word %0d cycles after its descriptor, expected %0d", send_token[send],
                     first_out_edge[send] - accept_edge[send], first_word_expected(send_token[send])));
  end
  check_intervals(0, measured, worst);
  check_counters(token_count, 0, 0, "idle");
  summary = $sformatf("%0d tokens around idle gaps of 2000 cycles", tokens_done);
endtask

// REGISTERS
task automatic test_axil();
  logic [31:0] data;
  logic [31:0] replays;
  logic [1:0] resp;
  int id;
  int ids [6];
  int start_edge;
  int end_edge;
  int first_send;
  int low;
  int high;
  int busy_seen;
  int drops_before;
  int drops_start;
  int drops_end;
  logic [31:0] previous;
  load_cases("axil");
  bring_up();

  // identity, reset values, hold-off flag
  expect_read(REG_ID, ID_VALUE, "ID");
  expect_read(REG_ID | 12'h003, ID_VALUE, "ID with address bits 1:0 set");
  read_value(REG_STATUS, data);
  if (int'(edge_count) < core_release_edge + 100 && data[8] !== 1'b1)
    fail($sformatf("STATUS %h early after reset without the hold-off flag", data));
  expect_read(REG_CTRL, 1, "CTRL reset value");
  cycles(300);
  expect_read(REG_STATUS, 32'h003, "STATUS idle");
  for (int k = 0; k < 4; k++)
    expect_read(REG_REPLAYS + 12'(4 * k), 0, "counter reset value");

  // CTRL bits and strobes
  expect_write(REG_CTRL, 32'hFFFF_FFFF, 4'hF, "CTRL all ones");
  expect_read(REG_CTRL, 1, "CTRL keeps only COUNT_EN");
  expect_write(REG_CTRL, 0, 4'h0, "CTRL no strobe");
  expect_read(REG_CTRL, 1, "CTRL after a write without strobes");
  expect_write(REG_CTRL, 0, 4'hE, "CTRL upper strobes");
  expect_read(REG_CTRL, 1, "CTRL after a write to bytes 1 to 3");
  expect_write(REG_CTRL, 0, 4'h1, "CTRL byte 0");
  expect_read(REG_CTRL, 0, "CTRL cleared");
  expect_write(REG_CTRL, 1, 4'hF, "CTRL set");

  // unmapped offsets and read-only registers
  foreach (ids[k]) begin
    logic [11:0] addr;
    addr = k == 0 ? 12'h020 : k == 1 ? 12'h024 : k == 2 ? 12'h100 : k == 3 ? 12'h7FC : k == 4 ? 12'h800 : 12'hFFC;
    expect_write(addr, 32'hFFFF_FFFF, 4'hF, "unmapped write");
    expect_read(addr, 0, "unmapped read");
  end
  expect_read(REG_CLEAR, 0, "CLEAR reads 0");
  axi_write(REG_ID, 0, 4'hF, resp);
  axi_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, resp);
  expect_read(REG_ID, ID_VALUE, "ID after a write");
  expect_read(REG_CTRL, 1, "CTRL after unmapped writes");
  expect_read(REG_STATUS, 32'h003, "STATUS after a write");

  // COUNT_EN off stops every counter
  expect_write(REG_CTRL, 0, 4'hF, "COUNT_EN off");
  counting = 1'b0;
  push_fill(0, 0, 0);
  wait_fill_idle();
  for (int k = 0; k < 8; k++)
    push_desc(image_first[0] + k);
  wait_tokens();
  push_junk(0, 2, 1'b0);
  wait_fill_idle();
  cycles(4);
  for (int k = 0; k < 4; k++)
    expect_read(REG_REPLAYS + 12'(4 * k), 0, "counter with COUNT_EN off");

  // counting
  expect_write(REG_CTRL, 1, 4'hF, "COUNT_EN on");
  counting = 1'b1;
  for (int k = 4; k < 8; k++)
    push_desc(image_first[0] + k);
  wait_tokens();
  push_junk(0, 3, 1'b1);
  wait_fill_idle();
  cycles(4);
  check_counters(4, 3, 0, "counting");
  read_value(REG_REPLAYS, replays);
  if (replays == 0)
    fail("REPLAYS stayed 0 for colliding tokens");

  // CLEAR
  expect_write(REG_CLEAR, 32'hF, 4'h0, "CLEAR without strobes");
  check_counters(4, 3, 0, "after CLEAR without strobes");
  expect_write(REG_CLEAR, 32'h2, 4'hF, "CLEAR TOKENS");
  check_counters(0, 3, 0, "after CLEAR of TOKENS");
  expect_read(REG_REPLAYS, replays, "REPLAYS after CLEAR of TOKENS");
  expect_write(REG_CLEAR, 32'h1, 4'hF, "CLEAR REPLAYS");
  replays_expected = 0;
  expect_read(REG_REPLAYS, 0, "REPLAYS after CLEAR");
  expect_write(REG_CLEAR, 32'hC, 4'hF, "CLEAR drops");
  check_counters(0, 0, 0, "after CLEAR of the drop counters");

  // CLEAR while a beat is dropped in every cycle
  drops_before = fill_drops_expected;
  push_junk(0, 200, 1'b0);
  while (fill_drops_expected < drops_before + 50)
    cycles(1);
  drops_start = fill_drops_expected;
  expect_write(REG_CLEAR, 32'h4, 4'hF, "CLEAR during drops");
  drops_end = fill_drops_expected;
  wait_fill_idle();
  cycles(8);
  read_value(REG_FILL_DROPS, data);
  if (int'(data) < fill_drops_expected - drops_end - 4 || int'(data) > fill_drops_expected - drops_start + 4)
    fail($sformatf("FILL_DROPS %0d after a CLEAR amid %0d drops, expected %0d to %0d", data,
                   fill_drops_expected - drops_before, fill_drops_expected - drops_end - 4,
                   fill_drops_expected - drops_start + 4));
  read_value(REG_STATUS, data);
  if (data[11:10] !== 2'b01)
    fail($sformatf("STATUS %h after drops that followed a CLEAR of FILL_DROPS", data));

  // CLEAR while tokens complete: the count restarts from the clear
  first_send = send_count;
  for (int k = 8; k < 15; k++)
    push_desc(image_first[0] + k);
  while (tokens_done < 8 + 3)
    cycles(1);
  start_edge = int'(edge_count);
  expect_write(REG_CLEAR, 32'h2, 4'hF, "CLEAR during traffic");
  end_edge = int'(edge_count);
  wait_tokens();
  low = 0;
  high = 0;
  for (int send = first_send; send < send_count; send++) begin
    if (last_out_edge[send] > end_edge + 2)
      low++;
    if (last_out_edge[send] >= start_edge - 2)
      high++;
  end
  read_value(REG_TOKENS, data);
  if (int'(data) < low || int'(data) > high)
    fail($sformatf("TOKENS %0d after a CLEAR during traffic, expected %0d to %0d", data, low, high));

  // write and read in the same cycle: the write goes first
  axi_start(ACCESS_PAIR, REG_CTRL, 0, 4'hF, REG_CTRL, 0, 0, id);
  axi_wait(id);
  if (access_bresp[id] !== OKAY || access_rresp[id] !== OKAY || access_rdata[id] !== 0)
    fail($sformatf("write and read of CTRL together: bresp %b rresp %b rdata %h", access_bresp[id], access_rresp[id],
                   access_rdata[id]));
  axi_start(ACCESS_PAIR, REG_CTRL, 1, 4'hF, REG_CTRL, 0, 3, id);
  axi_wait(id);
  if (access_rdata[id] !== 1)
    fail($sformatf("write and read of CTRL together gave %h", access_rdata[id]));
  axi_start(ACCESS_PAIR, REG_CLEAR, 32'h2, 4'hF, REG_TOKENS, 0, 0, id);
  axi_wait(id);
  if (access_rdata[id] !== 0)
    fail($sformatf("CLEAR with a read of TOKENS in the same cycle gave %h", access_rdata[id]));

  // a write that arrives behind a read waits for the read's answer
  previous = 1;
  for (int delay = 1; delay < 4; delay++) begin
    for (int ready = 0; ready < 3; ready++) begin
      axi_start(ACCESS_READ_FIRST, REG_CTRL, 32'(!previous), 4'hF, REG_CTRL, delay, ready, id);
      axi_wait(id);
      if (access_rresp[id] !== OKAY || access_rdata[id] !== previous || access_bresp[id] !== OKAY)
        fail($sformatf("write %0d cycles behind a read of CTRL %h: rdata %h rresp %b bresp %b", delay, previous,
                       access_rdata[id], access_rresp[id], access_bresp[id]));
      if (access_b_edge[id] <= access_r_edge[id])
        fail($sformatf("write %0d cycles behind a read answered before the read", delay));
      previous = !previous;
      expect_read(REG_CTRL, previous, "CTRL after a write behind a read");
    end
  end
  if (previous !== 1)
    expect_write(REG_CTRL, 1, 4'hF, "COUNT_EN back on");

  // channel order, late ready, back to back
  axi_write(REG_CTRL, 0, 4'hF, resp, 3, 0);
  expect_read(REG_CTRL, 0, "write with AW before W");
  axi_write(REG_CTRL, 1, 4'hF, resp, -3, 5);
  if (resp !== OKAY)
    fail("write with W before AW");
  axi_read(REG_CTRL, data, resp, 6);
  if (resp !== OKAY || data !== 1)
    fail($sformatf("read with late rready gave %h/%b", data, resp));
  axi_start(ACCESS_WRITE, REG_CTRL, 0, 4'hF, 0, 0, 0, ids[0]);
  axi_start(ACCESS_READ, REG_CTRL, 0, 0, 0, 0, 0, ids[1]);
  axi_start(ACCESS_WRITE, REG_CTRL, 1, 4'hF, 0, 0, 0, ids[2]);
  axi_start(ACCESS_READ, REG_CTRL, 0, 0, 0, 0, 0, ids[3]);
  axi_start(ACCESS_READ, REG_ID, 0, 0, 0, 0, 0, ids[4]);
  axi_start(ACCESS_READ, 12'h044, 0, 0, 0, 0, 0, ids[5]);
  axi_wait(ids[5]);
  if (access_bresp[ids[0]] !== OKAY || access_bresp[ids[2]] !== OKAY)
    fail("back-to-back writes not OKAY");
  if (access_rdata[ids[1]] !== 0 || access_rdata[ids[3]] !== 1 || access_rdata[ids[4]] !== ID_VALUE
      || access_rdata[ids[5]] !== 0)
    fail($sformatf("back-to-back reads gave %h %h %h %h", access_rdata[ids[1]], access_rdata[ids[3]],
                   access_rdata[ids[4]], access_rdata[ids[5]]));
  for (int k = 1; k < 6; k++)
    if (access_start[ids[k]] != access_end[ids[k - 1]] + 1)
      fail($sformatf("access %0d did not start in the cycle after the one before it", k));

  // STATUS occupancy and busy
  for (int k = 0; k < 3; k++)
    push_desc(image_first[0] + k, 0, 1);
  wait_sent();
  cycles(6);
  expect_read(REG_STATUS, 32'h432, "STATUS with three descriptors waiting for tile 1");
  push_fill(0, 1, 0);
  busy_seen = 0;
  while (expect_queue.size() > 0) begin
    read_value(REG_STATUS, data);
    if (data[9] === 1'b1)
      busy_seen++;
  end
  if (busy_seen == 0)
    fail("STATUS never showed busy while tokens ran");
  push_desc(image_first[0] + 15);
  wait_idle();
  cycles(4);
  expect_read(REG_STATUS, 32'h401, "STATUS with tile 1 still full");
  summary = $sformatf("%0d accesses, %0d tokens", access_count, tokens_done);
endtask

// RESETS OF EACH DOMAIN
// The first accesses after a reset read CTRL rather than ID, whose value a stray request of offset 0 would also give.
task automatic check_first_accesses(string what);
  int id;
  int tries;
  tries = 0;
  do begin
    axi_start(ACCESS_READ, REG_CTRL, 0, 0, 0, 0, 0, id);
    axi_wait(id);
    tries++;
  end while (access_rresp[id] === SLVERR && !access_aborted[id] && tries < 60);
  if (access_aborted[id] || access_rresp[id] !== OKAY || access_rdata[id] !== 1)
    fail($sformatf("%s: first read of CTRL gave %h/%b after %0d tries", what, access_rdata[id], access_rresp[id], tries));
  expect_write(REG_CTRL, 1, 4'hF, {what, ": first write"});
  expect_read(REG_CTRL, 1, {what, ": read after the first write"});
endtask

// A core reset must not repeat the last access, so it follows a write of COUNT_EN off.
task automatic count_off();
  expect_write(REG_CTRL, 0, 4'hF, "COUNT_EN off before a core reset");
  counting = 1'b0;
endtask

task automatic push_ignored_traffic();
  desc_job_t job;
  push_junk(0, 4, 1'b1);
  for (int k = 0; k < 4; k++) begin
    job = desc_job(k);
    job.ignore_credit = 1'b1;
    job.expect_drop = 1'b1;
    desc_jobs.push_back(job);
  end
endtask

int fill_base = 0;

task automatic run_images(int first, int count);
  for (int k = first; k < first + count; k++)
    push_fill(k, -1, 1);
  for (int k = first; k < first + count; k++) begin
    while (fill_images_done < k - first + 1 + fill_base)
      cycles(1);
    push_image_tokens(k);
  end
endtask

task automatic test_resets();
  int measured;
  int worst;
  logic [31:0] data;
  logic [31:0] previous;
  logic [1:0] resp;
  int id;
  int done;
  load_cases("resets");
  bring_up();

  // core reset alone in mid-traffic
  fill_base = fill_images_done;
  fork
    run_images(0, 2);
  join_none
  while (tokens_done < 10)
    cycles(1);
  count_off();
  disable fork;
  fork
    row_reset(40);
    begin
      cycles(6);
      push_ignored_traffic();
      aclk_cycles(2);
      axi_read(REG_ID, data, resp);
      if (resp !== SLVERR)
        fail($sformatf("read during the core reset answered %b", resp));
      axi_write(REG_CTRL, 0, 4'hF, resp);
      if (resp !== SLVERR)
        fail($sformatf("write during the core reset answered %b", resp));
    end
  join
  check_first_accesses("after the core reset");
  wait_core_ready("after the core reset");
  expect_read(REG_CTRL, 1, "CTRL after the core reset");
  check_counters(0, 0, 0, "after the core reset");
  expect_read(REG_REPLAYS, 0, "REPLAYS after the core reset");
  read_value(REG_STATUS, data);
  if (data[7:0] !== 8'h03 || data[31:9] !== '0)
    fail($sformatf("STATUS %h after the core reset", data));
  if (words_checked == 0)
    fail("no output before the core reset");
  done = tokens_done;
  fill_base = fill_images_done;
  run_images(0, 2);
  wait_idle();
  if (tokens_done - done != 64)
    fail($sformatf("%0d tokens after the core reset", tokens_done - done));
  check_counters(64, 0, 0, "traffic after the core reset");

  // AXI reset alone, in mid-traffic and in mid-access
  done = tokens_done;
  fill_base = fill_images_done;
  run_images(2, 1);
  while (tokens_done < done + 5)
    cycles(1);
  axi_start(ACCESS_READ, REG_TOKENS, 0, 0, 0, 0, 0, id);
  while (access_count <= id)
    aclk_cycles(1);
  aclk_cycles(2);
  axi_reset(8);
  check_first_accesses("after the AXI reset in a read");
  wait_core_ready("after the AXI reset in a read");
  axi_start(ACCESS_WRITE, 12'h040, 32'h1234, 4'hF, 0, 0, 0, id);
  while (access_count <= id)
    aclk_cycles(1);
  aclk_cycles(3);
  axi_reset(8);
  check_first_accesses("after the AXI reset in a write");
  wait_core_ready("after the AXI reset in a write");
  if (tokens_done == done + 32)
    fail("traffic ended before the AXI resets");
  wait_idle();
  check_counters(96, 0, 0, "after the AXI resets");

  // core reset with an access waiting
  read_value(REG_TOKENS, previous);
  axi_start(ACCESS_READ, REG_TOKENS, 0, 0, 0, 0, 0, id);
  while (access_count <= id)
    aclk_cycles(1);
  aclk_cycles(1);
  row_reset(40);
  axi_wait(id);
  if (access_aborted[id] || (access_rresp[id] !== SLVERR && !(access_rresp[id] === OKAY && access_rdata[id] === previous)))
    fail($sformatf("read caught by the core reset gave %h/%b", access_rdata[id], access_rresp[id]));
  wait_core_ready("after the core reset in a read");
  done = tokens_done;
  fill_base = fill_images_done;
  run_images(1, 2);
  wait_idle();
  check_intervals(0, measured, worst);
  check_counters(64, 0, 0, "after the last core reset");
  summary = $sformatf("%0d tokens across three core and two AXI resets", tokens_done);
endtask

// MINIMUM RESETS
task automatic random_accesses(int count);
  int id;
  for (int k = 0; k < count; k++) begin
    if ($urandom_range(0, 1) == 0)
      axi_start(ACCESS_READ, 12'($urandom_range(0, 40) * 4), 0, 0, 0, 0, 0, id);
    else
      axi_start(ACCESS_WRITE, 12'($urandom_range(0, 40) * 4), $urandom, 4'($urandom), 0, 0, 0, id);
  end
endtask

task automatic check_clean(string what);
  logic [31:0] data;
  wait_core_ready(what);
  expect_read(REG_CTRL, 1, {what, " CTRL"});
  check_counters(0, 0, 0, what);
  read_value(REG_STATUS, data);
  if (data[7:0] !== 8'h03 || data[31:9] !== '0)
    fail($sformatf("%s: STATUS %h", what, data));
endtask

task automatic run_tile(string what);
  int done;
  done = tokens_done;
  push_fill(0, -1, 0);
  push_image_tokens(0);
  wait_idle();
  if (tokens_done - done != image_tokens[0])
    fail($sformatf("%s: %0d tokens came out", what, tokens_done - done));
endtask

task automatic test_minreset();
  int id;
  int length;
  int sweeps;
  logic [31:0] previous;
  load_cases("minreset");

  // both resets at their minimum from time 0, random inputs meanwhile
  scramble = 1'b1;
  axi_scramble = 1'b1;
  fork
    begin
      repeat (3) @(negedge s_axi_aclk);
      axi_scramble = 1'b0;
      @(negedge s_axi_aclk);
      while (edge_count < 8)
        @(negedge s_axi_aclk);
      s_axi_aresetn = 1'b1;
    end
    begin
      repeat (4) @(negedge clk);
      checks_on = 1'b1;
      repeat (26) @(negedge clk);
      scramble = 1'b0;
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
      neighbour_rst_n = 1'b1;
      source_rst_n = 1'b1;
    end
  join
  check_clean("minimum resets from time 0");
  run_tile("after the first reset");

  // core reset alone at 32 cycles in mid-traffic
  push_fill(0, -1, 0);
  push_image_tokens(0);
  count_off();
  while (expect_queue.size() > 5)
    cycles(1);
  row_reset(32);
  check_first_accesses("after the minimum core reset");
  check_clean("after the minimum core reset");
  run_tile("after the minimum core reset");

  // AXI reset alone at its minimum in mid-traffic and mid-access
  push_fill(0, -1, 0);
  push_image_tokens(0);
  while (expect_queue.size() > 5)
    cycles(1);
  axi_start(ACCESS_READ, REG_TOKENS, 0, 0, 0, 0, 0, id);
  while (access_count <= id)
    aclk_cycles(1);
  axi_reset_min();
  check_first_accesses("after the minimum AXI reset");
  wait_core_ready("after the minimum AXI reset");
  wait_idle();

  // both at their minimum together
  push_fill(0, -1, 0);
  push_image_tokens(0);
  count_off();
  while (expect_queue.size() > 5)
    cycles(1);
  fork
    row_reset(32);
    axi_reset_min();
  join
  check_first_accesses("after both minimum resets");
  check_clean("after both minimum resets");
  run_tile("after both minimum resets");

  // random inputs, then both resets at their minimum
  @(negedge clk);
  scramble = 1'b1;
  random_accesses(30);
  cycles(300);
  fork
    row_reset(32);
    axi_reset_min();
    begin
      cycles(29);
      scramble = 1'b0;
    end
  join
  access_queue.delete();
  check_clean("after random inputs and both resets");
  run_tile("after random inputs and both resets");

  // reset at each cycle of an access
  axi_start(ACCESS_READ, REG_ID, 0, 0, 0, 0, 0, id);
  axi_wait(id);
  length = access_end[id] - access_start[id] + 2;
  sweeps = 0;
  for (int domain = 0; domain < 3; domain++) begin
    for (int k = 0; k <= length; k++) begin
      read_value(REG_TOKENS, previous);
      if (domain == 0 && k % 2 == 1)
        axi_start(ACCESS_WRITE, 12'h040, $urandom, 4'hF, 0, 0, 0, id);
      else
        axi_start(ACCESS_READ, REG_TOKENS, 0, 0, 0, 0, 0, id);
      while (access_count <= id)
        aclk_cycles(1);
      aclk_cycles(k);
      if (domain == 0) begin
        axi_reset_min();
      end else if (domain == 1) begin
        row_reset(32);
      end else begin
        fork
          row_reset(32);
          axi_reset_min();
        join
      end
      axi_wait(id);
      if (domain == 1 && access_aborted[id])
        fail($sformatf("core reset at cycle %0d of a read dropped the access", k));
      if (domain == 0 && k % 2 == 1) begin
        if (!access_aborted[id] && access_bresp[id] !== OKAY && access_bresp[id] !== SLVERR)
          fail($sformatf("reset at cycle %0d of a write: response %b", k, access_bresp[id]));
      end else begin
        if (!access_aborted[id] && access_rresp[id] === OKAY && access_rdata[id] !== previous
            && !(domain != 0 && access_rdata[id] === 0))
          fail($sformatf("reset %0d at cycle %0d of a read: data %h, expected %h", domain, k, access_rdata[id], previous));
        if (!access_aborted[id] && access_rresp[id] !== OKAY && access_rresp[id] !== SLVERR)
          fail($sformatf("reset %0d at cycle %0d of a read: response %b", domain, k, access_rresp[id]));
      end
      check_first_accesses($sformatf("sweep %0d/%0d", domain, k));
      wait_core_ready($sformatf("sweep %0d/%0d", domain, k));
      sweeps++;
    end
  end
  run_tile("after the sweeps");
  summary = $sformatf("%0d resets across an access of %0d cycles", sweeps, length - 2);
endtask

// DROP FLAGS
task automatic expect_flags(logic [1:0] value, string what);
  logic [31:0] status;
  read_value(REG_STATUS, status);
  if (status[11:10] !== value || status[31:12] !== '0)
    fail($sformatf("%s: STATUS %h, expected DESC_DROPPED %b and FILL_DROPPED %b", what, status, value[1], value[0]));
endtask

task automatic push_free_desc(int token, int tile, logic expect_drop, int gap = 0);
  desc_job_t job;
  job = desc_job(token, gap);
  job.tile = tile;
  job.ignore_credit = 1'b1;
  job.expect_drop = expect_drop;
  desc_jobs.push_back(job);
endtask

// One beat into tile 0, which is full, and one descriptor at the queue, which holds eight for tile 1.
task automatic fill_drop();
  push_junk(0, 1, 1'b0);
  wait_fill_idle();
  cycles(4);
endtask

task automatic desc_drop();
  push_free_desc(image_first[0] + 1, 0, 1'b1);
  wait_sent();
  cycles(4);
endtask

task automatic fill_queue();
  for (int k = 0; k < 7; k++)
    push_free_desc(image_first[1] + k, 1, 1'b0);
  push_free_desc(image_first[1] + 31, 1, 1'b0);
  wait_sent();
  cycles(4);
endtask

// First access after a reset: STATUS until the core answers, SLVERR allowed before that.
task automatic first_status(logic [1:0] value, string what);
  int id;
  int tries;
  logic [31:0] status;
  tries = 0;
  do begin
    axi_start(ACCESS_READ, REG_STATUS, 0, 0, 0, 0, 0, id);
    axi_wait(id);
    tries++;
  end while (access_rresp[id] === SLVERR && !access_aborted[id] && tries < 60);
  status = access_rdata[id];
  if (access_aborted[id] || access_rresp[id] !== OKAY)
    fail($sformatf("%s: first read of STATUS answered %b after %0d tries", what, access_rresp[id], tries));
  else if (status[11:10] !== value || status[31:12] !== '0 || status[3:2] !== '0)
    fail($sformatf("%s: first read of STATUS gave %h, expected DESC_DROPPED %b and FILL_DROPPED %b", what, status,
                   value[1], value[0]));
endtask

// Drops at clk edge ref + offset against a CLEAR of the flag whose access starts at the aclk edge just before ref.
// The CLEAR's request is first sampled at clk edge ref + crossing, and crossing moves by one between tries with the
// phase of the two clocks unless their periods are exactly 2 to 1. Each outcome is therefore judged by the drop's
// distance from that edge, and one distance must give the meeting in every try. A try is repeated where that edge
// lies within 60 ps of the aclk edge of the handshake, since the sampling cycle is then a race in the simulation.
task automatic sweep_clear(int flag, int first, int last, string what);
  int id;
  int ref_edge;
  int tries;
  int dropped_edge;
  int meeting;
  int early;
  int seen;
  int late;
  int repeated;
  int distance [$];
  logic [1:0] outcome [$];
  logic expected_flag;
  int expected_count;
  realtime start;
  realtime phase;
  realtime period;
  logic [31:0] status;
  logic [31:0] count;
  string outcomes;
  string crossings;
  outcomes = "";
  crossings = "";
  repeated = 0;
  period = clk_period_ns;
  for (int offset = first; offset <= last; offset++) begin
    tries = 0;
    do begin
      do begin
        @(posedge s_axi_aclk);
        start = $realtime;
        @(posedge clk);
        phase = $realtime - start;
      end while (phase < 0.06 || phase > 0.6);
      @(negedge s_axi_aclk);
      axi_start(ACCESS_WRITE, REG_CLEAR, 32'(1 << (2 + flag)), 4'hF, 0, 0, 0, id);
      @(posedge s_axi_aclk);
      @(posedge clk);
      ref_edge = int'(edge_count);
      cycles(offset - 1);
      if (flag == 0)
        push_junk(0, 1, 1'b0);
      else
        push_free_desc(image_first[0] + 1, 0, 1'b1);
      axi_wait(id);
      cycles(8);
      dropped_edge = flag == 0 ? fill_sample_edge : desc_sample_edge;
      if (dropped_edge - ref_edge != offset)
        fail($sformatf("bench fault: %s drop at offset %0d, meant for %0d", what, dropped_edge - ref_edge, offset));
      read_value(REG_STATUS, status);
      read_value(flag == 0 ? REG_FILL_DROPS : REG_DESC_DROPS, count);
      tries++;
    end while ((request_gap < 0.06 || request_gap > period - 0.06) && tries < 8);
    if (request_gap < 0.06 || request_gap > period - 0.06)
      fail($sformatf("bench fault: %s CLEAR at offset %0d sampled %.3f ns after its handshake in %0d tries", what,
                     offset, request_gap, tries));
    repeated += tries - 1;
    distance.push_back(offset - (request_edge - ref_edge));
    outcome.push_back({status[10 + flag], count == 1});
    if (count > 1)
      fail($sformatf("%s: drop at offset %0d against its CLEAR left the counter at %0d", what, offset, count));
    outcomes = {outcomes, $sformatf(" %0d:%b%0d", offset, status[10 + flag], count)};
    crossings = {crossings, $sformatf(" %0d:%0d", offset, request_edge - ref_edge)};
  end

  // the nearest drop that sets the flag marks the meeting
  meeting = last - first + 100;
  foreach (distance[k])
    if (outcome[k][1] === 1'b1 && distance[k] < meeting)
      meeting = distance[k];
  early = 0;
  seen = 0;
  late = 0;
  foreach (distance[k]) begin
    expected_flag = distance[k] >= meeting;
    expected_count = distance[k] > meeting ? 1 : 0;
    if (outcome[k] !== {expected_flag, expected_count == 1})
      fail($sformatf("%s: drop at offset %0d, %0d edges from the meeting, gave flag %b and counter %0d, expected %b and %0d",
                     what, first + k, distance[k] - meeting, outcome[k][1], outcome[k][0], expected_flag, expected_count));
    else if (distance[k] < meeting)
      early++;
    else if (distance[k] == meeting)
      seen++;
    else
      late++;
  end
  $display("FLAGS %s (offset:flag counter)%s", what, outcomes);
  $display("FLAGS %s, CLEAR sampled at (offset:edge)%s, meeting %0d edges after it, %0d tries repeated", what,
           crossings, meeting, repeated);
  if (early == 0 || seen == 0 || late == 0)
    fail($sformatf("%s: %0d drops before the CLEAR, %0d in its cycle, %0d after it", what, early, seen, late));
endtask

// Descriptor at the full queue at offset edges from the fill_last beat of tile 1, whose eight waiting tokens
// then issue. The outcome can be either at the cycle the first entry frees, but the flag must follow the counter.
task automatic sweep_queue_release(int first, int last, output string result);
  int beats;
  int gap;
  int send;
  int last_dropped;
  int first_queued;
  logic [31:0] status;
  logic [31:0] count;
  last_dropped = first - 1;
  first_queued = last + 1;
  for (int offset = first; offset <= last; offset++) begin
    fill_queue();
    expect_write(REG_CLEAR, 32'h8, 4'hF, "CLEAR DESC_DROPS before a release");
    push_fill(1, 1, 0);
    while (!(fill_busy && fill_beat >= 500))
      cycles(1);
    beats = fill_beat;
    gap = offset + 511 - beats;
    send = send_count;
    push_free_desc(image_first[0] + 2, 0, 1'b1, gap);
    wait_sent();
    cycles(2);
    if (desc_sample_edge - fill_last_edge[1] != offset)
      fail($sformatf("bench fault: descriptor %0d edges after fill_last, meant for %0d",
                     desc_sample_edge - fill_last_edge[1], offset));
    read_value(REG_STATUS, status);
    read_value(REG_DESC_DROPS, count);
    if (status[11] === 1'b1 && count == 1) begin
      last_dropped = offset;
      if (first_queued <= last)
        fail($sformatf("descriptor dropped at offset %0d after one queued at %0d", offset, first_queued));
    end else if (status[11] === 1'b0 && count == 0) begin
      expect_queue.push_back(send);
      if (first_queued > last)
        first_queued = offset;
    end else begin
      fail($sformatf("descriptor at the queue's release, offset %0d: DESC_DROPPED %b with DESC_DROPS %0d", offset,
                     status[11], count));
    end
    wait_tokens();
    cycles(4);
  end
  if (last_dropped < first || first_queued > last || first_queued != last_dropped + 1)
    fail($sformatf("queue release: dropped up to offset %0d, queued from %0d", last_dropped, first_queued));
  result = $sformatf("descriptor dropped up to %0d edges after fill_last, queued from %0d", last_dropped, first_queued);
endtask

// Fill beat in the cycle before fill_ready[0] is sampled high, timed from a first release of tile 0.
task automatic fill_release_meeting(output string result);
  int send;
  int delay;
  int tries;
  logic [31:0] status;
  logic [31:0] count;
  fill_job_t job;
  send = send_count;
  push_free_desc(image_first[0] + 31, 0, 1'b0);
  wait_tokens();
  cycles(20);
  delay = tile_free_edge[0] - accept_edge[send] - 1;
  tries = 0;
  result = "";
  do begin
    push_fill(0, 0, 0);
    wait_fill_idle();
    cycles(8);
    expect_write(REG_CLEAR, 32'h4, 4'hF, "CLEAR FILL_DROPS before a release");
    cycles(2);
    meeting_allowed = 1'b1;
    meeting_edge = -1;
    job = fill_job(0, 0, delay);
    job.wait_ready = 1'b0;
    job.junk = 1;
    send = send_count;
    push_free_desc(image_first[0] + 31, 0, 1'b0);
    fill_jobs.push_back(job);
    wait_tokens();
    wait_fill_idle();
    cycles(20);
    meeting_allowed = 1'b0;
    read_value(REG_STATUS, status);
    read_value(REG_FILL_DROPS, count);
    if (status[10] !== (count == 1) || count > 1)
      fail($sformatf("fill beat at a tile's release: FILL_DROPPED %b with FILL_DROPS %0d", status[10], count));
    tries++;
    if (meeting_edge == tile_free_edge[0] - 1) begin
      result = count == 1 ? "fill beat at the release dropped" : "fill beat at the release written";
    end else begin
      $display("FLAGS fill beat %0d edges from the release, retimed", fill_sample_edge - tile_free_edge[0]);
      delay -= fill_sample_edge - tile_free_edge[0] + 1;
    end
  end while (result == "" && tries < 4);
  if (result == "")
    fail("no fill beat met the release of tile 0");
endtask

task automatic test_flags();
  int done;
  string queue_result;
  string fill_result;
  load_cases("resets");
  bring_up();
  push_fill(0, 0, 0);
  wait_fill_idle();
  cycles(4);
  fill_queue();
  expect_read(REG_STATUS, 32'h082, "STATUS with tile 0 full and eight descriptors waiting for tile 1");

  // set with COUNT_EN off
  expect_write(REG_CTRL, 0, 4'hF, "COUNT_EN off");
  counting = 1'b0;
  fill_drop();
  expect_flags(2'b01, "fill drop with COUNT_EN off");
  desc_drop();
  expect_flags(2'b11, "descriptor drop with COUNT_EN off");
  check_counters(0, 0, 0, "drops with COUNT_EN off");
  expect_write(REG_CTRL, 1, 4'hF, "COUNT_EN on");
  counting = 1'b1;

  // kept by reads and by other writes
  expect_flags(2'b11, "second read");
  expect_write(REG_CLEAR, 32'hC, 4'hE, "CLEAR without the byte 0 strobe");
  expect_flags(2'b11, "after CLEAR without the byte 0 strobe");
  expect_write(REG_CLEAR, 32'hFFFF_FFF3, 4'hF, "CLEAR of every other bit");
  expect_flags(2'b11, "after CLEAR of every other bit");
  expect_write(REG_STATUS, 0, 4'hF, "write to STATUS");
  expect_flags(2'b11, "after a write to STATUS");

  // each cleared by its own bit
  expect_write(REG_CLEAR, 32'h8, 4'hF, "CLEAR DESC_DROPS");
  expect_flags(2'b01, "after CLEAR of DESC_DROPS");
  expect_write(REG_CLEAR, 32'h4, 4'hF, "CLEAR FILL_DROPS");
  expect_flags(2'b00, "after CLEAR of FILL_DROPS");

  // set with COUNT_EN on
  fill_drop();
  expect_flags(2'b01, "fill drop with COUNT_EN on");
  desc_drop();
  expect_flags(2'b11, "descriptor drop with COUNT_EN on");
  check_counters(0, 1, 1, "drops with COUNT_EN on");
  expect_write(REG_CLEAR, 32'h7, 4'hF, "CLEAR of bits 2 to 0");
  expect_flags(2'b10, "after CLEAR of bits 2 to 0");
  check_counters(0, 0, 1, "after CLEAR of bits 2 to 0");
  expect_write(REG_CLEAR, 32'hB, 4'hF, "CLEAR of bits 3, 1 and 0");
  expect_flags(2'b00, "after CLEAR of bits 3, 1 and 0");

  // a drop against its own CLEAR
  sweep_clear(0, 2, 9, "FILL_DROPPED against its CLEAR");
  sweep_clear(1, 2, 9, "DESC_DROPPED against its CLEAR");

  // order-free meetings
  push_fill(1, 1, 0);
  wait_idle();
  // the first entry frees later at two lanes
  sweep_queue_release(LANES == 4 ? 14 : 18, LANES == 4 ? 21 : 25, queue_result);
  fill_release_meeting(fill_result);
  $display("FLAGS %s", queue_result);
  $display("FLAGS %s", fill_result);

  // core reset in mid-traffic clears both
  push_fill(2, 0, 0);
  wait_fill_idle();
  cycles(4);
  fill_drop();
  fill_queue();
  desc_drop();
  expect_flags(2'b11, "before the core reset");
  done = tokens_done;
  push_fill(1, 1, 0);
  while (tokens_done < done + 2)
    cycles(1);
  fork
    row_reset(40);
    begin
      cycles(6);
      push_ignored_traffic();
    end
  join
  first_status(2'b00, "after the core reset");
  expect_read(REG_CTRL, 1, "CTRL after the core reset");
  check_counters(0, 0, 0, "after the core reset");
  cycles(200);

  // AXI reset alone keeps both
  push_fill(2, 0, 0);
  wait_fill_idle();
  cycles(4);
  fill_drop();
  fill_queue();
  desc_drop();
  done = tokens_done;
  push_fill(1, 1, 0);
  while (tokens_done < done + 2)
    cycles(1);
  axi_reset(8);
  first_status(2'b11, "after the AXI reset");
  if (tokens_done == done + 8)
    fail("traffic ended before the AXI reset");
  wait_idle();
  check_counters(tokens_done - done, 1, 1, "after the AXI reset");
  summary = $sformatf("%0d tokens; %s; %s", tokens_done, queue_result, fill_result);
endtask

// RUN
initial begin : run
  string test;
  real watchdog_ns;
  if (!$value$plusargs("test=%s", test))
    test = "workload";
  test_name = test;
  watchdog_ns = 150000.0 * clk_period_ns;
  fork
    begin
      #(watchdog_ns);
      $display("BENCH FAIL %s: watchdog after %0d clk cycles", test_name, edge_count);
      $fatal(1, "watchdog");
    end
  join_none
  case (test)
    "workload": test_workload();
    "latency": test_latency();
    "collide": test_collide();
    "masks": test_masks();
    "tiles": test_tiles();
    "overflow": test_overflow();
    "stagger": test_stagger();
    "idle": test_idle();
    "axil": test_axil();
    "resets": test_resets();
    "minreset": test_minreset();
    "flags": test_flags();
    default: fail({"unknown test ", test});
  endcase
  cycles(20);
  $display("SUMMARY %s: %s; %0d words checked, %0d clk cycles, %0d errors", test_name, summary, words_checked,
           edge_count, errors);
  if (errors > 0)
    $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
  else
    $display("BENCH PASS");
  $finish;
end

// REQUEST SAMPLING
// This process stays last, so that the processes above keep the random seeds that they draw in order.
always @(posedge clk) begin
  if (write_fire_open) begin
    write_fire_open = 1'b0;
    request_edge = int'(edge_count);
    request_gap = $realtime - write_fire_time;
  end
end
