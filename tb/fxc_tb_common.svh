// CLOCKS AND RESETS
real period_ns = 1.0;
logic core_clk = 1'b0;
logic apb_clk = 1'b0;
logic core_rst_n = 1'b0;
logic apb_rst_n = 1'b0;

initial begin
  if (!$value$plusargs("period_ns=%f", period_ns))
    period_ns = 1.0;
  forever #(period_ns / 2.0) core_clk = ~core_clk;
end

// apb_clk is 100 MHz with a phase of its own
initial begin
  #3.3;
  forever #5.0 apb_clk = ~apb_clk;
end

// Inputs change a quarter period after the rising edge and are sampled on the
// falling edge, so the bench never races the design's own edge.
task automatic core_step();
  @(posedge core_clk);
  #(period_ns / 4.0);
endtask

task automatic apb_step();
  @(posedge apb_clk);
  #2.5;
endtask

// PORT SIGNALS
logic         stream_in_valid = 1'b0;
logic [15:0]  stream_in_head = '0;
logic [127:0] stream_in_data = '0;
logic         stream_out_valid;
logic [15:0]  stream_out_head;
logic [127:0] stream_out_data;
logic         chain_in_valid = 1'b0;
logic [15:0]  chain_in_tag = '0;
logic [63:0]  chain_in_data = '0;
logic         chain_in_ready;
logic         chain_out_valid;
logic [15:0]  chain_out_tag;
logic [63:0]  chain_out_data;
logic         chain_out_ready = 1'b1;

logic         apb_psel [PORTS];
logic         apb_penable [PORTS];
logic         apb_pwrite [PORTS];
logic [11:0]  apb_paddr [PORTS];
logic [31:0]  apb_pwdata [PORTS];
logic [31:0]  apb_prdata [PORTS];
logic         apb_pready [PORTS];
logic         apb_pslverr [PORTS];

logic         stream_mark = 1'b0;  // beat 0 that starts the drain figure
logic         stream_rate = 1'b0;  // beat 0 counted for the burst interval figures

initial begin
  for (int p = 0; p < PORTS; p++) begin
    apb_psel[p] = 1'b0;
    apb_penable[p] = 1'b0;
    apb_pwrite[p] = 1'b0;
    apb_paddr[p] = '0;
    apb_pwdata[p] = '0;
  end
end

// REGISTERS
localparam logic [11:0] REG_ID = 12'h000;
localparam logic [11:0] REG_CTRL = 12'h004;
localparam logic [11:0] REG_STATUS = 12'h008;
localparam logic [11:0] REG_DROPS = 12'h00C;
localparam logic [11:0] REG_INSTANCE = 12'h010;
localparam logic [11:0] REG_ZOOM = 12'h014;
localparam logic [11:0] REG_TABLE = 12'h100;
localparam logic [31:0] ID_VALUE = 32'h4658_4301;

// SCRIPT OPERATIONS
localparam int OP_END = 0;
localparam int OP_BEAT = 1;
localparam int OP_BURST = 2;
localparam int OP_WRITE = 3;
localparam int OP_READ = 4;
localparam int OP_SYNC = 5;
localparam int OP_WAIT = 6;
localparam int OP_UPSTREAM = 7;
localparam int OP_WAIT_OWN = 8;
localparam int OP_WAIT_DONE = 9;
localparam int OP_READY = 10;
localparam int OP_FLUSH_OWN = 11;
localparam int OP_ACTION = 12;
localparam int OP_ACTION_WAIT = 13;
localparam int OP_IDLE_LATENCY = 14;
localparam int OP_WAIT_CLEAR = 15;
localparam int OP_FIGURE = 16;
localparam int OP_NOTE = 17;
localparam int OP_AFTER_RELEASE = 18;

localparam int SCRIPT_LINES = 8192;
localparam int POOL_LINES = 8192;
localparam int EXPECT_LINES = 32768;
localparam int WAIT_LIMIT = 40000;     // cycles any wait of the script may take
localparam int CYCLE_LIMIT = 400000;   // watchdog of a whole run
localparam int DRAIN_BUDGET = 6000;

logic [199:0] script [SCRIPT_LINES];
logic [127:0] pool [POOL_LINES];
logic [79:0]  expected [EXPECT_LINES];

// CHECKER STATE
typedef struct packed {
  int           cycle;
  logic [15:0]  head;
  logic [127:0] data;
} stream_beat_t;

typedef struct packed {
  int          index;
  logic [15:0] tag;
  logic [63:0] data;
} result_t;

typedef struct packed {
  logic        write;
  logic [11:0] addr;
  logic [31:0] data;
  logic [31:0] mask;
} apb_item_t;

// Queue methods called through an indexed array element lose entries in this
// simulator release, so each queue sits in an object reached by a local handle.
class result_queue_t;
  result_t items [$];
endclass

class apb_queue_t;
  apb_item_t items [$];
endclass

string test_name = "";
bit verbose = 1'b0;
int errors = 0;
int max_errors = 20;
int cycle = 0;

stream_beat_t stream_queue [$];
result_queue_t own_queue [4];
result_t upstream_queue [$];
int own_loaded [4];
int own_next [4];
int own_base [4];

int alive = 0;              // samples since core_rst_n rose
int low = 0;                // samples with core_rst_n low
int max_latency = -1;
bit idle_latency = 1'b0;
bit out_waiting = 1'b0;
logic [15:0] held_tag;
logic [63:0] held_data;
int last_out_cycle = 0;
int last_own_out = -10;
int release_cycle = 0;      // cycle n in which core_rst_n was first seen high
int releases = 0;
int action_releases = 0;    // releases before the last action started
bit reset_configured = 1'b0;  // the reset action has enabled the copies in their clear
bit [2:0] release_traffic;  // stream beats in n + 1 and n + 2, an upstream beat in n + 3
int ready_run = 0;          // samples with chain_out_ready high in a row
int mark_cycle = -1;
int rate_last = -1;
int rate_min = 1 << 30;
int rate_count = 0;

int upstream_todo = 0;
int upstream_mode = 0;
int upstream_sent = 0;
bit upstream_taken = 1'b0;
int ready_mode = 0;

apb_queue_t apb_queue [PORTS];
bit apb_busy [PORTS];
bit apb_hold [PORTS];
int apb_low = 0;
bit action_busy = 1'b0;

initial begin
  for (int i = 0; i < 4; i++) begin
    own_queue[i] = new();
    own_loaded[i] = 0;
    own_next[i] = 0;
    own_base[i] = 0;
  end
  for (int p = 0; p < PORTS; p++) begin
    apb_queue[p] = new();
    apb_busy[p] = 1'b0;
    apb_hold[p] = 1'b0;
  end
end

// REPORTING
// A failing run stops with $fatal, because $finish leaves the exit status at 0.
task automatic finish_bench();
  if (errors == 0) begin
    $display("BENCH PASS");
    $finish;
  end else begin
    $display("BENCH FAIL (%0d errors)", errors);
    $fatal(1, "%s failed with %0d errors", test_name, errors);
  end
endtask

task automatic fail(input string message);
  errors++;
  $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
  if (errors >= max_errors)
    finish_bench();
endtask

function automatic string describe(input logic [15:0] tag, input logic [63:0] data);
  return $sformatf("tag %h (%s parity %0d instance %0d baseline %0d index %0d) re %0d im %0d",
                   tag, tag[15] ? "zoom" : "coarse", tag[14], tag[13:12], tag[11:6], tag[5:0],
                   $signed(data[63:32]), $signed(data[31:0]));
endfunction

function automatic string note_text(input int code);
  case (code)
    1: return "DR-1 stream_out_valid falls exactly 3 cycles after the last beat (checked every cycle)";
    2: return "DR-2 scaler overflow saturates each component on its own";
    3: return "DR-3 scaler underflow truncates toward zero";
    4: return "DR-4 boundary carried by a burst this copy does not own";
    5: return "DR-5 FFT tone at input exponents 0, 12 and 15";
    6: return "DR-6 sums start from zero after reset and after soft clear";
    7: return "DR-7 boundary while the previous drain is held";
    8: return "DR-8 soft clear of one copy with the other copy's results intact";
    9: return "DR-9 configuration writes in flight and in mid-integration";
    default: return $sformatf("note %0d", code);
  endcase
endfunction

// CORE MONITOR
function automatic bit own_tag(input logic [15:0] tag);
  return OWN[tag[13:12]] && tag[11:6] < 6'd36;
endfunction

task automatic take_result(input logic [15:0] tag, input logic [63:0] data);
  result_t want;
  result_queue_t queue;
  int instance_number;
  last_out_cycle = cycle;
  instance_number = int'(tag[13:12]);
  if (own_tag(tag)) begin
    // round robin: no second own result in a row while an upstream beat waits
    if (PORTS == 1 && last_own_out == cycle - 1 && ready_run >= 4 && upstream_queue.size() > 0
        && cycle - upstream_queue[0].index >= 6)
      fail($sformatf("two own results in a row while the upstream beat of cycle %0d waited",
                     upstream_queue[0].index));
    last_own_out = cycle;
    queue = own_queue[instance_number];
    if (queue.items.size() == 0) begin
      fail({"unexpected own result ", describe(tag, data)});
      return;
    end
    want = queue.items.pop_front();
    own_next[instance_number] = want.index + 1;
    if (want.tag !== tag || want.data !== data)
      fail($sformatf("own result %0d: expected %s, seen %s",
                     want.index - own_base[instance_number],
                     describe(want.tag, want.data), describe(tag, data)));
    return;
  end
  if (upstream_queue.size() == 0) begin
    fail({"chain_out beat that was never sent upstream: ", describe(tag, data)});
    return;
  end
  want = upstream_queue.pop_front();
  if (want.tag !== tag || want.data !== data)
    fail($sformatf("upstream beat: expected %h %h, seen %h %h", want.tag, want.data, tag, data));
  else if (idle_latency && cycle - want.index != LATENCY)
    fail($sformatf("upstream beat took %0d cycles through an idle chain", cycle - want.index));
endtask

always @(negedge core_clk) begin
  cycle++;
  if (cycle > CYCLE_LIMIT) begin
    fail("watchdog: run too long");
    finish_bench();
  end
  if (!core_rst_n) begin
    if (low > 0) begin
      if (stream_out_valid)
        fail("stream_out_valid high in core reset");
      if (chain_out_valid)
        fail("chain_out_valid high in core reset");
      if (chain_in_ready)
        fail("chain_in_ready high in core reset");
    end
    low++;
    alive = 0;
    stream_queue.delete();
    upstream_queue.delete();
    out_waiting = 1'b0;
    upstream_taken = 1'b0;
  end else begin
    low = 0;
    alive++;
    if (alive == 1) begin
      release_cycle = cycle;
      releases++;
    end
    if (alive == 2 || alive == 3)
      release_traffic[alive - 2] = stream_in_valid;
    if (alive == 4)
      release_traffic[2] = chain_in_valid;

    // stream pass-through
    if (stream_queue.size() > 0 && stream_queue[0].cycle + LATENCY == cycle) begin
      if (!stream_out_valid)
        fail($sformatf("beat of cycle %0d missing at stream_out", stream_queue[0].cycle));
      else if (stream_out_head !== stream_queue[0].head || stream_out_data !== stream_queue[0].data)
        fail($sformatf("beat of cycle %0d changed: head %h data %h, expected %h %h",
                       stream_queue[0].cycle, stream_out_head, stream_out_data,
                       stream_queue[0].head, stream_queue[0].data));
      else if (cycle - stream_queue[0].cycle > max_latency)
        max_latency = cycle - stream_queue[0].cycle;
      void'(stream_queue.pop_front());
    end else if (stream_out_valid) begin
      fail($sformatf("stream_out_valid without a beat %0d cycles earlier (DR-1)", LATENCY));
    end
    if (stream_in_valid && alive >= 3)
      stream_queue.push_back('{cycle, stream_in_head, stream_in_data});
    if (stream_in_valid && stream_mark)
      mark_cycle = cycle;
    if (verbose && stream_in_valid && stream_in_head[11:8] == 0)
      $display("BEAT0 cycle %0d channel %0d boundary %0d", cycle, stream_in_head[7:0], stream_in_head[12]);
    if (stream_in_valid && stream_rate) begin
      if (rate_last >= 0 && cycle - rate_last < rate_min)
        rate_min = cycle - rate_last;
      rate_last = cycle;
      rate_count++;
    end

    // result chain out
    ready_run = chain_out_ready ? ready_run + 1 : 0;
    if (out_waiting && (!chain_out_valid || chain_out_tag !== held_tag || chain_out_data !== held_data))
      fail("chain_out beat changed or dropped while waiting for chain_out_ready");
    if (chain_out_valid && chain_out_ready)
      take_result(chain_out_tag, chain_out_data);
    out_waiting = chain_out_valid && !chain_out_ready;
    held_tag = chain_out_tag;
    held_data = chain_out_data;

    // result chain in; ready rises exactly 3 cycles after core reset ends
    if (alive <= 3 && chain_in_ready)
      fail($sformatf("chain_in_ready high %0d cycles after core reset ended", alive - 1));
    if (alive == 4 && !chain_in_ready)
      fail("chain_in_ready low 3 cycles after core reset ended");
    if (chain_in_valid && chain_in_ready) begin
      upstream_queue.push_back('{cycle, chain_in_tag, chain_in_data});
      upstream_taken = 1'b1;
    end
  end
end

// APB MONITOR
always @(negedge apb_clk) begin
  if (!apb_rst_n) begin
    if (apb_low > 0)
      for (int p = 0; p < PORTS; p++)
        if (apb_pready[p] || apb_pslverr[p])
          fail("apb_pready or apb_pslverr high in APB reset");
    apb_low++;
  end else begin
    apb_low = 0;
  end
end

// UPSTREAM AND READY DRIVERS
function automatic logic [15:0] upstream_tag(input int n);
  // instances 0 and 1 stand for the copies west of the bench's own
  if (OWN != 4'b1111)
    return {n[0], n[1], 1'b0, n[2], n[14:3]};
  // A row owns every instance, so its upstream beats carry baselines 48 to 63 instead.
  return {n[0], n[1], n[3:2], 2'b11, n[13:4]};
endfunction

always @(posedge core_clk) begin
  #(period_ns / 4.0);
  if (upstream_taken) begin
    upstream_taken = 1'b0;
    chain_in_valid = 1'b0;
    upstream_todo--;
  end
  if (!chain_in_valid && upstream_todo > 0 && (upstream_mode == 0 || $urandom_range(2) != 0)) begin
    chain_in_valid = 1'b1;
    chain_in_tag = upstream_tag(upstream_sent);
    chain_in_data = {upstream_sent, upstream_sent * 32'h9E37_79B1};
    upstream_sent++;
  end
  case (ready_mode)
    0: chain_out_ready = 1'b1;
    1: chain_out_ready = 1'b0;
    default: chain_out_ready = $urandom_range(9) < 6;
  endcase
end

// APB MASTERS
task automatic apb_transfer(input int p, input bit write, input logic [11:0] addr,
                            input logic [31:0] wdata, output logic [31:0] rdata, output bit err,
                            output int waits);
  apb_step();
  apb_psel[p] = 1'b1;
  apb_penable[p] = 1'b0;
  apb_pwrite[p] = write;
  apb_paddr[p] = addr;
  apb_pwdata[p] = wdata;
  apb_step();
  apb_penable[p] = 1'b1;
  waits = 0;
  do begin
    @(negedge apb_clk);
    waits++;
  end while (!apb_pready[p] && waits < 16);
  rdata = apb_prdata[p];
  err = apb_pslverr[p];
  if (!apb_pready[p])
    fail($sformatf("APB %0d: no apb_pready for address %h", p, addr));
  apb_step();
  apb_psel[p] = 1'b0;
  apb_penable[p] = 1'b0;
endtask

for (genvar p = 0; p < PORTS; p++) begin : apb_master
  initial begin
    apb_queue_t queue;
    apb_item_t item;
    logic [31:0] rdata;
    bit err;
    int waits;
    forever begin
      @(posedge apb_clk);
      queue = apb_queue[p];
      if (queue.items.size() > 0 && !apb_hold[p]) begin
        item = queue.items.pop_front();
        apb_busy[p] = 1'b1;
        apb_transfer(p, item.write, item.addr, item.data, rdata, err, waits);
        if (verbose)
          $display("APB %0d cycle %0d: %s %h data %h, %0d access cycles", p, cycle,
                   item.write ? "write" : "read", item.addr, item.write ? item.data : rdata, waits);
        if (waits > 4)
          fail($sformatf("APB %0d: apb_pready in access cycle %0d", p, waits));
        if (err)
          fail($sformatf("APB %0d: PSLVERR at address %h", p, item.addr));
        if (!item.write && (rdata & item.mask) !== (item.data & item.mask))
          fail($sformatf("APB %0d: address %h reads %h, expected %h under mask %h",
                         p, item.addr, rdata, item.data, item.mask));
        apb_busy[p] = 1'b0;
      end
    end
  end
end

task automatic apb_push(input int p, input apb_item_t item);
  apb_queue_t queue;
  if (p >= PORTS) begin
    fail($sformatf("APB port %0d does not exist", p));
    return;
  end
  queue = apb_queue[p];
  queue.items.push_back(item);
endtask

function automatic bit apb_idle(input int p);
  apb_queue_t queue = apb_queue[p];
  return queue.items.size() == 0 && !apb_busy[p];
endfunction

function automatic int own_pending();
  result_queue_t queue;
  int count = 0;
  for (int i = 0; i < 4; i++) begin
    queue = own_queue[i];
    count += queue.items.size();
  end
  return count;
endfunction

task automatic wait_apb_idle(input int p);
  while (!apb_idle(p))
    @(posedge apb_clk);
endtask

// STREAM DRIVER
task automatic stream_slot(input bit valid, input logic [15:0] head, input logic [127:0] data,
                           input bit mark, input bit rate);
  core_step();
  stream_in_valid = valid;
  stream_mark = mark;
  stream_rate = rate;
  if (valid) begin
    stream_in_head = head;
    stream_in_data = data;
  end
endtask

task automatic stream_idle();
  stream_slot(1'b0, '0, '0, 1'b0, 1'b0);
endtask

task automatic send_beat(input int gap, input logic [15:0] head, input logic [127:0] data,
                         input bit mark, input bit rate);
  repeat (gap)
    stream_idle();
  stream_slot(1'b1, head, data, mark, rate);
endtask

// SCRIPT INTERPRETER
task automatic wait_limit(inout int waited, input string what);
  waited++;
  if (waited > WAIT_LIMIT) begin
    fail({"time-out waiting for ", what});
    finish_bench();
  end
endtask

task automatic poll_clear(input int p);
  logic [31:0] rdata;
  bit err;
  int waits;
  int polls = 0;
  apb_hold[p] = 1'b1;
  do begin
    apb_transfer(p, 1'b0, REG_STATUS, '0, rdata, err, waits);
    polls++;
  end while (rdata[0] && !err && polls < 40);
  if (err || rdata[0])
    fail($sformatf("APB %0d: STATUS.clearing still set after %0d reads", p, polls));
  apb_hold[p] = 1'b0;
endtask

task automatic run_case(input string name);
  string folder;
  int count;
  int waited;
  logic [199:0] line;
  int op;
  logic [31:0] a;
  logic [31:0] b;
  logic [127:0] c;
  int instance_number;
  result_t entry;
  result_queue_t queue;

  if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/";
  folder = {folder, name, "/"};
  for (int i = 0; i < SCRIPT_LINES; i++)
    script[i] = '0;
  $readmemh({folder, "script.hex"}, script);
  $readmemh({folder, "pool.hex"}, pool);
  $readmemh({folder, "expect.hex"}, expected);
  if (script[0] == 0) begin
    fail({"no script in ", folder});
    finish_bench();
  end

  // expected own results, one queue per instance
  for (int i = 0; i < 4; i++)
    own_base[i] = own_loaded[i];
  count = int'(expected[0]);
  for (int i = 1; i <= count; i++) begin
    instance_number = int'(expected[i][77:76]);
    entry.index = own_loaded[instance_number];
    entry.tag = expected[i][79:64];
    entry.data = expected[i][63:0];
    queue = own_queue[instance_number];
    queue.items.push_back(entry);
    own_loaded[instance_number]++;
  end
  $display("CASE %s: %0d operations, %0d own results expected", name, int'(script[0]) - 1, count);

  for (int pc = 1; pc < SCRIPT_LINES; pc++) begin
    line = script[pc];
    op = int'(line[199:192]);
    a = line[191:160];
    b = line[159:128];
    c = line[127:0];
    waited = 0;
    case (op)
      OP_END: break;
      OP_BEAT: send_beat(int'(a), b[15:0], c, 1'b0, 1'b0);
      OP_BURST:
        for (int k = 0; k < 16; k++)
          send_beat(k == 0 ? int'(a) : 0, {b[15:12], 4'(k), b[7:0]}, pool[1 + 16 * int'(c) + k],
                    k == 0 && b[17], k == 0 && b[16]);
      OP_WRITE: apb_push(int'(a[19:16]), '{1'b1, a[11:0], b, '0});
      OP_READ: apb_push(int'(a[19:16]), '{1'b0, a[11:0], b, c[31:0]});
      OP_SYNC:
        if (int'(a) >= PORTS)
          fail($sformatf("APB port %0d does not exist", a));
        else
          do begin
            stream_idle();
            wait_limit(waited, "APB transfers");
          end while (!apb_idle(int'(a)));
      OP_WAIT:
        repeat (int'(a))
          stream_idle();
      OP_UPSTREAM: begin
        upstream_todo += int'(a);
        upstream_mode = int'(b);
      end
      OP_WAIT_OWN:
        while (own_next[a] < own_base[a] + int'(b)) begin
          stream_idle();
          wait_limit(waited, $sformatf("%0d results of instance %0d", b, a));
        end
      OP_WAIT_DONE: begin
        do begin
          stream_idle();
          wait_limit(waited, "the drain and the upstream beats");
        end while (own_pending() > 0 || upstream_todo > 0 || upstream_queue.size() > 0);
        if (a[0]) begin
          $display("FIGURE drain_cycles %0d", last_out_cycle - mark_cycle);
          if (mark_cycle < 0 || last_out_cycle - mark_cycle > DRAIN_BUDGET)
            fail($sformatf("drain took %0d cycles", last_out_cycle - mark_cycle));
        end
      end
      OP_READY: ready_mode = int'(a);
      OP_FLUSH_OWN: begin
        queue = own_queue[a];
        $display("CUT %0d results of instance %0d lost to a clear or reset", own_base[a] + int'(b)
                 - own_next[a], a);
        while (queue.items.size() > 0 && queue.items[0].index < own_base[a] + int'(b))
          void'(queue.items.pop_front());
        if (own_next[a] < own_base[a] + int'(b))
          own_next[a] = own_base[a] + int'(b);
      end
      OP_ACTION: begin
        action_releases = releases;
        reset_configured = 1'b0;
        fork
          run_action(int'(a), b);
        join_none
      end
      OP_ACTION_WAIT: begin
        stream_idle();
        while (action_busy) begin
          stream_idle();
          wait_limit(waited, "the reset sequence");
        end
      end
      OP_IDLE_LATENCY: idle_latency = a[0];
      OP_WAIT_CLEAR:
        if (int'(a) >= PORTS) begin
          fail($sformatf("APB port %0d does not exist", a));
        end else begin
          do begin
            stream_idle();
            wait_limit(waited, "APB transfers");
          end while (!apb_idle(int'(a)));
          poll_clear(int'(a));
        end
      OP_FIGURE: begin
        if (errors != 0 || rate_count != int'(b))
          fail($sformatf("no rate figure: %0d errors, %0d bursts counted", errors, rate_count));
        else if (a == 1)
          $display("FIGURE burst_cycles %0d", rate_min);
        else
          $display("FIGURE zoom_burst_cycles %0d", rate_min);
      end
      OP_NOTE: $display("CHECK %s", note_text(int'(a)));
      // The next beat is placed in cycle n + a after the release of the action's core reset.
      // A slot set now is sampled in the cycle after next, at the falling edge.
      OP_AFTER_RELEASE: begin
        while (releases == action_releases || !reset_configured) begin
          stream_idle();
          wait_limit(waited, "the core reset release");
        end
        while (cycle + 2 < release_cycle + int'(a))
          stream_idle();
        if (cycle + 2 != release_cycle + int'(a))
          fail($sformatf("no beat can be placed %0d cycles after core reset, %0d have passed", a,
                         cycle + 2 - release_cycle));
        else
          $display("CHECK beat placed in cycle n + %0d after core reset", a);
      end
      default: begin
        fail($sformatf("unknown operation %0d at line %0d of %s", op, pc, name));
        finish_bench();
      end
    endcase
  end
endtask

task automatic power_up();
  core_rst_n = 1'b0;
  apb_rst_n = 1'b0;
  repeat (8)
    apb_step();
  core_step();
  core_rst_n = 1'b1;
  apb_step();
  apb_rst_n = 1'b1;
  repeat (3)
    apb_step();
endtask

task automatic end_checks();
  repeat (20)
    stream_idle();
  if (own_pending() > 0)
    fail($sformatf("%0d own results never came", own_pending()));
  if (upstream_queue.size() > 0 || upstream_todo > 0)
    fail("upstream beats were lost");
  for (int p = 0; p < PORTS; p++)
    if (!apb_idle(p))
      fail("APB transfers left over");
  if (max_latency < 0)
    fail("no beat came through the stream");
  else
    $display("FIGURE stream_latency_cycles %0d", max_latency);
  finish_bench();
endtask
