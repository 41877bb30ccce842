// Top-level testbench of onaway_ldpc, checked beat by beat against the reference vectors.
`timescale 1ns/1ps

module onaway_ldpc_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_TABLE_ADDR   = 12'h00C;
  localparam logic [11:0] ADDR_TABLE_DATA   = 12'h010;
  localparam logic [11:0] ADDR_TABLE_CMD    = 12'h030;
  localparam logic [11:0] ADDR_BLOCKS       = 12'h040;
  localparam logic [11:0] ADDR_CRC_FAILS    = 12'h044;
  localparam logic [11:0] ADDR_CORE_CYCLES  = 12'h048;
  localparam logic [11:0] ADDR_STALL_CYCLES = 12'h04C;

  localparam logic [31:0] ID_VALUE      = 32'h4C44_5043;
  localparam logic [31:0] CTRL_RUN      = 32'h1;
  localparam logic [31:0] CTRL_TABLE_OK = 32'h2;
  localparam logic [31:0] STATUS_RESET  = 32'h1;
  localparam logic [31:0] STATUS_BUSY   = 32'h2;
  localparam logic [31:0] TABLE_WRITE   = 32'h1;
  localparam logic [31:0] TABLE_READ    = 32'h2;

  // STREAMS AND LIMITS
  localparam int DESC = 0, LLR = 1, HIN = 2, HOUT = 3, DEC = 4, STREAMS = 5;
  localparam int MAX_BLOCKS    = 1024;
  localparam int MAX_SCHEDULE  = 4096;
  localparam int MAX_BEATS     = 1 << 18;
  localparam int MAX_DEC_BEATS = 1 << 16;
  localparam int APB_TIMEOUT   = 2000;      // pclk cycles

  localparam int SINK_READY   = 0;
  localparam int SINK_RANDOM  = 1;
  localparam int SINK_HOLDS   = 2;
  localparam int SINK_STOPPED = 3;
  localparam int SINK_TAIL    = 4;

  // CLOCKS AND RESETS
  real  period_ns      = 0.9412;
  real  pclk_period_ns = 5.0;
  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  // PORTS
  logic         desc_tvalid     = 1'b0;
  logic         desc_tready;
  logic [63:0]  desc_tdata      = '0;
  logic         llr_tvalid      = 1'b0;
  logic         llr_tready;
  logic [127:0] llr_tdata       = '0;
  logic         llr_tlast       = 1'b0;
  logic         harq_in_tvalid  = 1'b0;
  logic         harq_in_tready;
  logic [127:0] harq_in_tdata   = '0;
  logic         harq_in_tlast   = 1'b0;
  logic         harq_out_tvalid;
  logic         harq_out_tready = 1'b0;
  logic [127:0] harq_out_tdata;
  logic         harq_out_tlast;
  logic         dec_tvalid;
  logic         dec_tready      = 1'b0;
  logic [63:0]  dec_tdata;
  logic         dec_tlast;
  logic         dec_tuser;
  logic [11:0]  apb_paddr       = '0;
  logic         apb_psel        = 1'b0;
  logic         apb_penable     = 1'b0;
  logic         apb_pwrite      = 1'b0;
  logic [31:0]  apb_pwdata      = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  onaway_ldpc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .desc_tvalid     (desc_tvalid),
    .desc_tready     (desc_tready),
    .desc_tdata      (desc_tdata),
    .llr_tvalid      (llr_tvalid),
    .llr_tready      (llr_tready),
    .llr_tdata       (llr_tdata),
    .llr_tlast       (llr_tlast),
    .harq_in_tvalid  (harq_in_tvalid),
    .harq_in_tready  (harq_in_tready),
    .harq_in_tdata   (harq_in_tdata),
    .harq_in_tlast   (harq_in_tlast),
    .harq_out_tvalid (harq_out_tvalid),
    .harq_out_tready (harq_out_tready),
    .harq_out_tdata  (harq_out_tdata),
    .harq_out_tlast  (harq_out_tlast),
    .dec_tvalid      (dec_tvalid),
    .dec_tready      (dec_tready),
    .dec_tdata       (dec_tdata),
    .dec_tlast       (dec_tlast),
    .dec_tuser       (dec_tuser),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'h0),
    .scan_out        (scan_out)
  );

  // RUN STATE
  string       test       = "workload";
  string       case_name  = "";
  string       cases_dir  = "tests/cases";
  string       table_name = "table";       // table image, any valid bank numbering
  int unsigned seed       = 1;
  int unsigned rng_state  = 32'h1234_5678;
  int          errors     = 0;
  int          max_errors = 12;          // the run stops at this many
  longint      cycle      = 0;

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", errors, test);
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, text);
    if (errors >= max_errors) finish_run();
  endfunction

  function automatic void fatal(string text);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, text);
    finish_run();
  endfunction

  // xorshift32, seeded from +seed so that a run repeats whatever the simulator's own seed
  function automatic int unsigned random_below(int unsigned limit);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return limit == 0 ? 0 : rng_state % limit;
  endfunction

  // VECTORS
  logic [63:0]  desc_mem  [MAX_BLOCKS];
  logic [127:0] llr_mem   [MAX_BEATS];
  logic [127:0] hin_mem   [MAX_BEATS];
  logic [127:0] hout_mem  [MAX_BEATS];
  logic [67:0]  dec_mem   [MAX_DEC_BEATS];
  logic [31:0]  count_mem [5];
  logic [255:0] table_mem [256];

  int blocks = 0;
  int case_end [$];                    // blocks loaded up to the end of each case in the list
  int first_beat [STREAMS][MAX_BLOCKS];
  int beat_count [STREAMS][MAX_BLOCKS];
  bit block_valid [MAX_BLOCKS];
  bit len_err     [MAX_BLOCKS];        // the expected status has LEN_ERR set
  bit full_bg1    [MAX_BLOCKS];        // BG1, Z = 384
  bit full_fresh  [MAX_BLOCKS];        // BG1, Z = 384, no HARQ in: HARQ out leaves one beat a cycle
  int llr_lanes   [MAX_BLOCKS];        // lanes that count in the last new-LLR beat
  int hin_lanes   [MAX_BLOCKS];
  int lap_beat    [MAX_BLOCKS];        // new-LLR beat that holds the first repeated LLR, or -1
  int watch_cycles [MAX_BLOCKS];

  // DESCRIPTOR FIELDS
  function automatic bit lifting_size(int z);
    int bases [8] = '{2, 3, 5, 7, 9, 11, 13, 15};
    foreach (bases[i]) begin
      int ratio;
      if (z < bases[i] || z > 384 || z % bases[i] != 0) continue;
      ratio = z / bases[i];
      if ((ratio & (ratio - 1)) == 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int lanes_of(int z);
    int bases [8] = '{2, 3, 5, 7, 9, 11, 13, 15};
    foreach (bases[i]) begin
      int ratio;
      if (z < bases[i] || z % bases[i] != 0) continue;
      ratio = z / bases[i];
      if ((ratio & (ratio - 1)) == 0) return ratio >= 16 ? 16 : ratio;
    end
    return 1;
  endfunction

  function automatic void plan_block(int b);
    logic [63:0] word = desc_mem[b];
    int z        = int'(word[8:0]);
    bit bg2      = word[9];
    bit harq     = word[13];
    int max_iter = int'(word[18:14]);
    int fillers  = int'(word[31:19]);
    int e        = int'(word[48:32]);
    int k        = bg2 ? 10 * z : 22 * z;
    int n        = bg2 ? 50 * z : 66 * z;
    int kprime   = k - fillers;
    bit valid    = lifting_size(z) && max_iter != 0 && e != 0 && fillers < k - 2 * z;
    int q        = valid ? z / lanes_of(z) : 1;

    block_valid[b]       = valid;
    beat_count[DESC][b]  = 1;
    beat_count[LLR][b]   = valid ? (e + 15) / 16 : 0;
    beat_count[HIN][b]   = valid && harq ? (n + 15) / 16 : 0;
    beat_count[HOUT][b]  = valid ? (n + 15) / 16 : 0;
    beat_count[DEC][b]   = valid ? (kprime + 63) / 64 + 1 : 1;
    full_bg1[b]          = valid && !bg2 && z == 384;
    full_fresh[b]        = full_bg1[b] && !harq;
    llr_lanes[b]         = e % 16 == 0 ? 16 : e % 16;
    hin_lanes[b]         = n % 16 == 0 ? 16 : n % 16;
    lap_beat[b]          = valid && e > n - fillers ? (n - fillers) / 16 : -1;
    watch_cycles[b]      = 20000 + (valid ? max_iter * ((bg2 ? 197 : 316) * q * 3 + 46 * 64) : 0);
  endfunction

  // Names in a comma-separated list
  function automatic void split_names(string list, ref string names [$]);
    int start = 0;
    names.delete();
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Reads the files of each case in the list, one after another in the memories, and works out
  // where each block's beats start in them
  task automatic load_vectors();
    string names [$];
    int    total [STREAMS];
    int    owed  [STREAMS] = '{default: 0};

    split_names(case_name, names);
    if (names.size() == 0) fatal("no case named");
    foreach (names[i]) begin
      string stem = {cases_dir, "/", names[i]};
      count_mem = '{default: 'x};
      $readmemh({stem, ".count.hex"}, count_mem);
      if ($isunknown(count_mem[0]) || count_mem[0] < 1 || owed[DESC] + int'(count_mem[0]) > MAX_BLOCKS)
        fatal($sformatf("case %s: %0d blocks in the count file", names[i], count_mem[0]));
      if (owed[LLR] + int'(count_mem[LLR]) > MAX_BEATS || owed[HIN] + int'(count_mem[HIN]) > MAX_BEATS
          || owed[HOUT] + int'(count_mem[HOUT]) > MAX_BEATS || owed[DEC] + int'(count_mem[DEC]) > MAX_DEC_BEATS)
        fatal($sformatf("case %s is larger than the bench's vector memories", case_name));
      $readmemh({stem, ".desc.hex"}, desc_mem, owed[DESC]);
      if (count_mem[LLR] > 0) $readmemh({stem, ".llr.hex"}, llr_mem, owed[LLR]);
      if (count_mem[HIN] > 0) $readmemh({stem, ".hin.hex"}, hin_mem, owed[HIN]);
      if (count_mem[HOUT] > 0) $readmemh({stem, ".hout.hex"}, hout_mem, owed[HOUT]);
      $readmemh({stem, ".dec.hex"}, dec_mem, owed[DEC]);
      owed[DESC] += int'(count_mem[0]);
      for (int s = LLR; s < STREAMS; s++) owed[s] += int'(count_mem[s]);
      case_end.push_back(owed[DESC]);
    end
    $readmemh({cases_dir, "/", table_name, ".hex"}, table_mem);

    blocks = owed[DESC];
    foreach (total[s]) total[s] = 0;
    for (int b = 0; b < blocks; b++) begin
      plan_block(b);
      for (int s = 0; s < STREAMS; s++) begin
        first_beat[s][b] = total[s];
        total[s] += beat_count[s][b];
      end
    end
    for (int s = LLR; s < STREAMS; s++) begin
      if (total[s] != owed[s])
        fatal($sformatf("case %s: the descriptors give %0d beats on stream %0d, the count files %0d",
                        case_name, total[s], s, owed[s]));
    end

    for (int b = 0; b < blocks; b++) begin
      logic [67:0] status = dec_mem[first_beat[DEC][b] + beat_count[DEC][b] - 1];
      if (status[64] !== 1'b1)
        fatal($sformatf("case %s block %0d: the last decision beat is not marked as the status", case_name, b));
      len_err[b] = block_valid[b] && status[8];
    end
    $display("case %s: %0d blocks, %0d llr, %0d harq_in, %0d harq_out and %0d decision beats",
             case_name, blocks, total[LLR], total[HIN], total[HOUT], total[DEC]);
  endtask

  // SCHEDULE
  // Streams walk a list of block numbers, so one block of a case can be played more than once.
  localparam int TLAST_RIGHT       = 0;
  localparam int TLAST_MISSING     = 1;
  localparam int TLAST_EARLY       = 2;   // on the first beat
  localparam int TLAST_BEFORE_LAST = 3;   // on the beat before the last

  int schedule [MAX_SCHEDULE];
  int tlast_fault [MAX_SCHEDULE];      // how the llr tlast of the entry disagrees with the count
  int hin_fault   [MAX_SCHEDULE];      // the same for harq_in
  int scheduled     = 0;
  int core_resets   = 0;
  int segment_start = 0;               // first entry played since the last core reset
  int restart_entry = 0;               // where every stream goes at the next core reset
  int restart_end   = 0;
  int entry [STREAMS] = '{default: 0};
  int beat  [STREAMS] = '{default: 0};
  int moved [STREAMS] = '{default: 0};
  int status_shown  = -1;              // last entry whose status beat has been offered at the port
  longint idle_cycle   = 0;            // last cycle with every descriptor taken answered by its status beat
  longint status_cycle = 0;            // cycle at which status_shown last moved on
  longint least_lead   = -1;           // fewest cycles from a take to the previous block's status beat
  longint first_move [STREAMS][MAX_SCHEDULE];
  longint last_move  [STREAMS][MAX_SCHEDULE];

  // RATES
  // Kept for each entry and printed at its status beat when every source offered and every
  // sink was ready throughout, so the times are the core's own.
  longint lap_move      [MAX_SCHEDULE];
  int     hin_low       [MAX_SCHEDULE];
  int     hin_stretches [MAX_SCHEDULE];
  int     hin_longest   [MAX_SCHEDULE];
  bit     disturbed     [MAX_SCHEDULE];
  int     hin_run       = 0;

  function automatic void settle(int s);
    while (entry[s] < scheduled && beat[s] >= beat_count[s][schedule[entry[s]]]) begin
      entry[s]++;
      beat[s] = 0;
    end
  endfunction

  function automatic bit stream_done(int s);
    settle(s);
    return entry[s] >= scheduled;
  endfunction

  function automatic bit passed(int s, int position);
    settle(s);
    return entry[s] > position || (entry[s] == position && beat[s] >= beat_count[s][schedule[position]]);
  endfunction

  function automatic bit reached(int s, int position, int count);
    settle(s);
    return entry[s] > position || (entry[s] == position && beat[s] >= count);
  endfunction

  function automatic bit all_done();
    for (int s = 0; s < STREAMS; s++)
      if (!stream_done(s)) return 1'b0;
    return 1'b1;
  endfunction

  int watchdog_limit = 20000;

  // A fault on a stream that the block does not use is dropped, since no tlast can show it
  function automatic void place_block(int position, int b, int fault = TLAST_RIGHT, int harq_fault = TLAST_RIGHT);
    if (position >= MAX_SCHEDULE) fatal("schedule full");
    schedule[position]    = b;
    tlast_fault[position] = beat_count[LLR][b] == 0 ? TLAST_RIGHT
                          : len_err[b] && fault == TLAST_RIGHT ? TLAST_MISSING : fault;
    hin_fault[position]   = beat_count[HIN][b] == 0 ? TLAST_RIGHT : harq_fault;
  endfunction

  function automatic void add_block(int b, int fault = TLAST_RIGHT, int harq_fault = TLAST_RIGHT);
    place_block(scheduled, b, fault, harq_fault);
    scheduled++;
    if (watch_cycles[b] > watchdog_limit) watchdog_limit = watch_cycles[b];
  endfunction

  // CORE RESET AS SEEN AT THE PINS
  // The model of the synchronizer: the logic resets at the fourth edge after the pin falls and
  // runs again from the fourth edge after it rises.
  logic [2:0] core_sync          = '0;
  bit         core_acted         = 1'b0;
  bit         core_in_reset      = 1'b0;
  bit         core_was_reset     = 1'b0;
  bit         core_live          = 1'b0;
  int         blocks_since_reset = 0;
  int         fails_since_reset  = 0;

  function automatic void restart_streams();
    for (int s = 0; s < STREAMS; s++) begin
      entry[s] = restart_entry;
      beat[s]  = 0;
    end
    scheduled          = restart_end;
    segment_start      = restart_entry;
    core_resets++;
    status_shown       = restart_entry - 1;
    blocks_since_reset = 0;
    fails_since_reset  = 0;
  endfunction

  // SAMPLES
  // Taken at the falling edge: the values that the next rising edge of clk sees.
  logic         s_desc_tvalid = 1'b0, s_desc_tready = 1'b0;
  logic         s_llr_tvalid  = 1'b0, s_llr_tready  = 1'b0;
  logic         s_hin_tvalid  = 1'b0, s_hin_tready  = 1'b0;
  logic         s_hout_tvalid = 1'b0, s_hout_tready = 1'b0, s_hout_tlast = 1'b0;
  logic [127:0] s_hout_tdata  = '0;
  logic         s_dec_tvalid  = 1'b0, s_dec_tready  = 1'b0, s_dec_tlast = 1'b0, s_dec_tuser = 1'b0;
  logic [63:0]  s_dec_tdata   = '0;

  always @(negedge clk) begin
    s_desc_tvalid = desc_tvalid;
    s_desc_tready = desc_tready;
    s_llr_tvalid  = llr_tvalid;
    s_llr_tready  = llr_tready;
    s_hin_tvalid  = harq_in_tvalid;
    s_hin_tready  = harq_in_tready;
    s_hout_tvalid = harq_out_tvalid;
    s_hout_tready = harq_out_tready;
    s_hout_tdata  = harq_out_tdata;
    s_hout_tlast  = harq_out_tlast;
    s_dec_tvalid  = dec_tvalid;
    s_dec_tready  = dec_tready;
    s_dec_tdata   = dec_tdata;
    s_dec_tlast   = dec_tlast;
    s_dec_tuser   = dec_tuser;
  end

  axis_out_check #(.WIDTH(129), .NAME("harq_out")) harq_out_rules (
    .clk     (clk),
    .live    (core_live),
    .tvalid  (harq_out_tvalid),
    .tready  (harq_out_tready),
    .payload ({harq_out_tlast, harq_out_tdata})
  );

  axis_out_check #(.WIDTH(66), .NAME("dec")) dec_rules (
    .clk     (clk),
    .live    (core_live),
    .tvalid  (dec_tvalid),
    .tready  (dec_tready),
    .payload ({dec_tuser, dec_tlast, dec_tdata})
  );

  // SCOREBOARD
  longint progress_cycle    = 0;
  bit     quiet             = 1'b0;    // no transfer and no output beat may appear
  longint hout_first_cycle  = 0;
  longint harq_cycles       = 0;
  bit     hout_paused       = 1'b0;    // the harq_out sink dropped tready since the block's first beat
  int     core_cycles_asked = 0;

  function automatic string stream_name(int s);
    case (s)
      DESC:    return "descriptor";
      LLR:     return "llr";
      HIN:     return "harq_in";
      HOUT:    return "harq_out";
      default: return "dec";
    endcase
  endfunction

  // Order rules of the interface, judged against what other streams had done before this edge
  function automatic void check_order(int s, int position);
    string where = $sformatf("%s beat %0d of block %0d", stream_name(s), beat[s], schedule[position]);
    case (s)
      DESC: if (position - 2 >= segment_start && status_shown < position - 2)
              fail({where, " accepted while two blocks were still open"});
      LLR: begin
        if (!passed(DESC, position)) fail({where, " accepted before its descriptor"});
        if (position - 1 >= segment_start && status_shown < position - 1)
          fail({where, " accepted before the previous block's status beat was offered"});
      end
      HIN:  if (!passed(LLR, position)) fail({where, " accepted before the block's last new-LLR beat"});
      HOUT: begin
        if (!passed(DESC, position)) fail({where, " sent before its descriptor was accepted"});
        if (!passed(LLR, position)) fail({where, " sent before the block's last new-LLR beat"});
      end
      DEC: begin
        if (!passed(DESC, position)) fail({where, " sent before its descriptor was accepted"});
        if (!passed(HOUT, position)) fail({where, " sent before the block's last harq_out beat"});
      end
    endcase
  endfunction

  function automatic void take_input(int s);
    if (stream_done(s)) begin
      fail($sformatf("%s beat accepted that the bench had not offered", stream_name(s)));
      return;
    end
    check_order(s, entry[s]);
    note_move(s);
    beat[s]++;
    moved[s]++;
    progress_cycle = cycle;
  endfunction

  function automatic void note_move(int s);
    if (beat[s] == 0) begin
      first_move[s][entry[s]] = cycle;
      if (s == DESC) begin
        hin_low[entry[s]]       = 0;
        hin_stretches[entry[s]] = 0;
        hin_longest[entry[s]]   = 0;
        disturbed[entry[s]]     = 1'b0;
      end
    end
    if (s == LLR && beat[s] == lap_beat[schedule[entry[s]]]) lap_move[entry[s]] = cycle;
    last_move[s][entry[s]] = cycle;
  endfunction

  function automatic string block_text(int b);
    logic [63:0] word = desc_mem[b];
    if (!block_valid[b]) return $sformatf("invalid descriptor %h", word);
    return $sformatf("BG%0d Z=%0d rv %0d F=%0d E=%0d harq %0d", word[9] + 1, word[8:0], word[11:10],
                     word[31:19], word[48:32], word[13]);
  endfunction

  function automatic string fault_name(int fault);
    case (fault)
      TLAST_MISSING:     return "missing";
      TLAST_EARLY:       return "on the first beat";
      TLAST_BEFORE_LAST: return "on the beat before the last";
      default:           return "right";
    endcase
  endfunction

  // The tlast faults of the entry and of the one before it, for a status that differs
  function automatic string tlast_text(int position);
    string text = "";
    for (int i = position - 1; i <= position; i++) begin
      if (i < segment_start) continue;
      if (tlast_fault[i] == TLAST_RIGHT && hin_fault[i] == TLAST_RIGHT) continue;
      if (i < position)
        text = {text, $sformatf(", after block %0d with llr tlast %s and harq_in tlast %s",
                                schedule[i], fault_name(tlast_fault[i]), fault_name(hin_fault[i]))};
      else
        text = {text, $sformatf(", its llr tlast %s and harq_in tlast %s",
                                fault_name(tlast_fault[i]), fault_name(hin_fault[i]))};
    end
    return text;
  endfunction

  // Each buffer position whose combined LLR differs, as signed values
  function automatic string lane_differences(logic [127:0] got, logic [127:0] expected, int first_position);
    string text = "";
    for (int lane = 0; lane < 16; lane++)
      if (got[8*lane +: 8] !== expected[8*lane +: 8])
        text = {text, $sformatf(" position %0d lane %0d: %0d, expected %0d;", first_position + lane, lane,
                                $signed(got[8*lane +: 8]), $signed(expected[8*lane +: 8]))};
    return text;
  endfunction

  function automatic string status_differences(logic [63:0] got, logic [63:0] expected);
    string names [7] = '{"CRC_OK", "PARITY_OK", "ITERATIONS", "DESC_ERR", "LEN_ERR", "TAG", "LAYERS"};
    int    low   [7] = '{0, 1, 2, 7, 8, 16, 24};
    int    width [7] = '{1, 1, 5, 1, 1, 8, 6};
    string text = "";
    foreach (names[i]) begin
      logic [63:0] mask = (64'd1 << width[i]) - 1;
      if (((got >> low[i]) & mask) !== ((expected >> low[i]) & mask))
        text = {text, $sformatf(" %s %0d, expected %0d;", names[i], (got >> low[i]) & mask, (expected >> low[i]) & mask)};
    end
    if ((got & 64'hFFFF_FFFF_C000_FE00) !== (expected & 64'hFFFF_FFFF_C000_FE00))
      text = {text, " reserved bits set;"};
    return text;
  endfunction

  function automatic void take_output(int s, logic [127:0] data, logic last, logic user);
    int          b;
    int          index;
    bit          final_beat;
    logic [67:0] expected;

    if (stream_done(s)) begin
      fail($sformatf("%s beat %h beyond the expected ones", stream_name(s), data));
      return;
    end
    b          = schedule[entry[s]];
    index      = first_beat[s][b] + beat[s];
    final_beat = beat[s] == beat_count[s][b] - 1;
    check_order(s, entry[s]);

    if (s == HOUT) begin
      if (data !== hout_mem[index] || last !== final_beat)
        fail($sformatf("harq_out beat %0d of block %0d (%s): got %h tlast %b, expected %h tlast %b;%s",
                       beat[s], b, block_text(b), data, last, hout_mem[index], final_beat,
                       lane_differences(data, hout_mem[index], 16 * beat[s])));
      if (beat[s] == 0) begin
        hout_first_cycle = cycle;
        hout_paused      = 1'b0;
      end
      if (final_beat && full_bg1[b] && cycle - hout_first_cycle + 1 > harq_cycles)
        harq_cycles = cycle - hout_first_cycle + 1;
      if (final_beat && full_fresh[b] && !hout_paused && cycle - hout_first_cycle + 1 != beat_count[s][b])
        fail($sformatf("harq_out of block %0d took %0d cycles for %0d beats with the sink ready",
                       b, cycle - hout_first_cycle + 1, beat_count[s][b]));
    end else begin
      expected = dec_mem[index];
      if (final_beat && (tlast_fault[entry[s]] != TLAST_RIGHT || hin_fault[entry[s]] != TLAST_RIGHT))
        expected[8] = 1'b1;
      if (final_beat && user === 1'b1 && last === 1'b1 && data[63:0] !== expected[63:0])
        fail($sformatf("status of block %0d (%s)%s: got %h, expected %h;%s", b, block_text(b),
                       tlast_text(entry[s]), data[63:0], expected[63:0], status_differences(data[63:0], expected[63:0])));
      else if (data[63:0] !== expected[63:0] || user !== expected[64] || last !== expected[64])
        fail($sformatf("dec beat %0d of block %0d: got %h tuser %b tlast %b, expected %h tuser %b tlast %b",
                       beat[s], b, data[63:0], user, last, expected[63:0], expected[64], expected[64]));
      if (expected[64] !== final_beat)
        fatal($sformatf("case %s block %0d: the status beat is not the block's last decision beat", case_name, b));
      if (final_beat) begin
        print_rates(entry[s]);
        blocks_since_reset++;
        if (expected[0] == 1'b0) fails_since_reset++;
        if (full_bg1[b]) core_cycles_asked++;
      end
    end
    note_move(s);
    beat[s]++;
    moved[s]++;
    progress_cycle = cycle;
  endfunction

  function automatic void note_status_offered();
    if (s_dec_tvalid !== 1'b1 || s_dec_tuser !== 1'b1 || stream_done(DEC)) return;
    if (beat[DEC] == beat_count[DEC][schedule[entry[DEC]]] - 1 && entry[DEC] > status_shown) begin
      status_shown = entry[DEC];
      status_cycle = cycle;
      // The beat is seen a cycle or two after it loads, so a take as close as that may have come
      // after the block ended, and the moment counts as idle.
      settle(DESC);
      if (entry[DESC] > status_shown + 1) begin
        longint lead = cycle - first_move[DESC][status_shown + 1];
        if (least_lead < 0 || lead < least_lead) least_lead = lead;
        if (lead < 4) idle_cycle = cycle;
      end
    end
  endfunction

  function automatic void core_edge();
    bit reset_edge;
    bit running;
    bit desc_move, llr_move, hin_move, hout_move, dec_move;

    cycle++;
    reset_edge = core_sync[2];
    core_sync  = {core_sync[1:0], ~rst_n};

    if (core_was_reset && (s_hout_tvalid !== 1'b0 || s_dec_tvalid !== 1'b0))
      fail("an output holds tvalid while the core is in reset");
    if (reset_edge) begin
      core_acted = 1'b1;
      if (s_desc_tready !== 1'b0 || s_llr_tready !== 1'b0 || s_hin_tready !== 1'b0)
        fail("a stream input has tready high at an edge where the core is in reset");
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        restart_streams();
      end
    end else begin
      core_in_reset = 1'b0;
    end
    core_was_reset = reset_edge;
    core_live      = core_acted && !core_sync[2];
    running        = core_acted && !reset_edge;
    if (!running) return;

    desc_move = s_desc_tvalid && s_desc_tready;
    llr_move  = s_llr_tvalid && s_llr_tready;
    hin_move  = s_hin_tvalid && s_hin_tready;
    hout_move = s_hout_tvalid === 1'b1 && s_hout_tready;
    dec_move  = s_dec_tvalid === 1'b1 && s_dec_tready;
    if (quiet && (desc_move || llr_move || hin_move || s_hout_tvalid !== 1'b0 || s_dec_tvalid !== 1'b0))
      fail("a transfer or an output beat while the core must stay idle");

    if (s_hout_tready !== 1'b1) hout_paused = 1'b1;
    if (s_dec_tvalid === 1'b1 && !stream_done(DEC) && !passed(HOUT, entry[DEC]))
      fail($sformatf("dec beat of block %0d offered before the block's last harq_out beat was taken",
                     schedule[entry[DEC]]));

    // Each stream is judged before the streams whose earlier progress it depends on move.
    note_rates();
    note_status_offered();
    if (hin_move)  take_input(HIN);
    if (llr_move)  take_input(LLR);
    if (dec_move)  take_output(DEC, {64'b0, s_dec_tdata}, s_dec_tlast, s_dec_tuser);
    if (hout_move) take_output(HOUT, s_hout_tdata, s_hout_tlast, 1'b0);
    if (desc_move) take_input(DESC);
  endfunction

  // DRIVERS
  int sink_mode   [2] = '{SINK_READY, SINK_READY};
  int sink_percent    = 50;            // SINK_RANDOM: chance of tready low in a cycle
  int hold_ready_max  = 40;            // SINK_HOLDS: longest run of each kind, in cycles
  int hold_stop_max   = 300;
  int hold_left   [2] = '{0, 0};
  bit hold_ready  [2] = '{1'b1, 1'b1};
  int gap_percent     = 0;
  int tail_entry      = -1;            // SINK_TAIL: the entry whose last harq_out beats are held
  int tail_beats      = 1;
  int tail_hold       = 0;             // cycles
  longint tail_until  = -1;
  bit offered [3]     = '{1'b0, 1'b0, 1'b0};
  bit paused  [3]     = '{1'b0, 1'b0, 1'b0};   // no new beat once the one on offer is taken

  // harq_in_tready low with a beat on offer, between the block's first and last HARQ-in beat
  function automatic void note_rates();
    if (!stream_done(HIN) && beat[HIN] > 0) begin
      if (s_hin_tvalid && !s_hin_tready) begin
        hin_run++;
        hin_low[entry[HIN]]++;
      end else if (hin_run > 0) begin
        hin_stretches[entry[HIN]]++;
        if (hin_run > hin_longest[entry[HIN]]) hin_longest[entry[HIN]] = hin_run;
        hin_run = 0;
      end
    end else begin
      hin_run = 0;
    end

    if (gap_percent != 0 || sink_mode[0] != SINK_READY || sink_mode[1] != SINK_READY || paused[LLR] || paused[HIN]) begin
      for (int s = LLR; s <= HOUT; s++)
        if (!stream_done(s)) disturbed[entry[s]] = 1'b1;
    end
  endfunction

  function automatic void print_rates(int position);
    int          b    = schedule[position];
    logic [63:0] word = desc_mem[b];
    int          first_lap;
    string       text;

    if (!block_valid[b] || disturbed[position]) return;
    first_lap = lap_beat[b] >= 0 ? lap_beat[b] : beat_count[LLR][b];
    text = $sformatf("rate BG%0d Z=%0d E=%0d harq %0d: first lap %0d beats in %0d cycles, harq_out %0d beats in %0d cycles",
                     word[9] + 1, word[8:0], word[48:32], word[13], first_lap,
                     (lap_beat[b] >= 0 ? lap_move[position] : last_move[LLR][position] + 1) - first_move[LLR][position],
                     beat_count[HOUT][b], last_move[HOUT][position] - first_move[HOUT][position] + 1);
    if (beat_count[HIN][b] > 0)
      text = {text, $sformatf(", harq_in %0d beats in %0d cycles, %0d cycles after the last llr beat, tready low %0d cycles in %0d stretches, longest %0d",
                              beat_count[HIN][b], last_move[HIN][position] - first_move[HIN][position] + 1,
                              first_move[HIN][position] - last_move[LLR][position],
                              hin_low[position], hin_stretches[position], hin_longest[position])};
    if (lap_beat[b] >= 0 && lap_beat[b] < beat_count[LLR][b] - 1)
      text = {text, $sformatf(", later laps %0d beats in %0d cycles",
                              beat_count[LLR][b] - 1 - lap_beat[b], last_move[LLR][position] - lap_move[position])};
    $display("%s", text);
  endfunction

  function automatic bit sink_ready(int sink);
    case (sink_mode[sink])
      SINK_READY:   return 1'b1;
      SINK_RANDOM:  return random_below(100) >= sink_percent;
      SINK_STOPPED: return 1'b0;
      SINK_TAIL: begin
        if (stream_done(HOUT) || entry[HOUT] != tail_entry
            || beat_count[HOUT][schedule[tail_entry]] - beat[HOUT] > tail_beats)
          return 1'b1;
        if (tail_until < 0) tail_until = cycle + tail_hold;
        return cycle >= tail_until;
      end
      default: begin
        if (hold_left[sink] == 0) begin
          hold_ready[sink] = !hold_ready[sink];
          hold_left[sink]  = 1 + random_below(hold_ready[sink] ? hold_ready_max : hold_stop_max);
        end
        hold_left[sink]--;
        return hold_ready[sink];
      end
    endcase
  endfunction

  // Lanes past the count in a last beat carry non-zero junk, fixed for the beat, that the core must ignore
  function automatic logic [127:0] with_junk(logic [127:0] data, int lanes, int index);
    logic [127:0] result = data;
    for (int lane = lanes; lane < 16; lane++)
      result[8*lane +: 8] = 8'((index + 1) * 37 + lane * 101) | 8'h01;
    return result;
  endfunction

  function automatic logic tlast_of(int fault, bit offered, bit last, int number, int count);
    case (fault)
      TLAST_MISSING:     return 1'b0;
      TLAST_EARLY:       return offered && number == 0;
      TLAST_BEFORE_LAST: return offered && number == count - 2;
      default:           return last;
    endcase
  endfunction

  // A beat on offer stays until taken; a new one may follow a random gap
  function automatic void drive_input(int s, bit taken);
    int b;
    int index;
    bit last;
    int fault;

    if (stream_done(s)) begin
      offered[s] = 1'b0;
    end else if (taken || !offered[s]) begin
      offered[s] = random_below(100) >= gap_percent && !paused[s];
    end
    b     = offered[s] ? schedule[entry[s]] : 0;
    index = offered[s] ? first_beat[s][b] + beat[s] : 0;
    last  = offered[s] && beat[s] == beat_count[s][b] - 1;
    fault = !offered[s] ? TLAST_RIGHT : s == HIN ? hin_fault[entry[s]] : tlast_fault[entry[s]];
    case (s)
      DESC: begin
        desc_tvalid = offered[s];
        desc_tdata  = offered[s] ? desc_mem[b] : '0;
      end
      LLR: begin
        llr_tvalid = offered[s];
        llr_tdata  = !offered[s] ? '0 : last ? with_junk(llr_mem[index], llr_lanes[b], index) : llr_mem[index];
        llr_tlast  = tlast_of(fault, offered[s], last, beat[s], offered[s] ? beat_count[s][b] : 0);
      end
      default: begin
        harq_in_tvalid = offered[s];
        harq_in_tdata  = !offered[s] ? '0 : last ? with_junk(hin_mem[index], hin_lanes[b], index) : hin_mem[index];
        harq_in_tlast  = tlast_of(fault, offered[s], last, beat[s], offered[s] ? beat_count[s][b] : 0);
      end
    endcase
  endfunction

  initial begin : core_side
    bit          desc_taken, llr_taken, hin_taken;
    bit          desc_was_offered;
    logic [63:0] desc_was_data;
    forever begin
      @(posedge clk);
      desc_taken = s_desc_tvalid && s_desc_tready;
      llr_taken  = s_llr_tvalid && s_llr_tready;
      hin_taken  = s_hin_tvalid && s_hin_tready;
      core_edge();
      #(0.2 * period_ns);
      desc_was_offered = desc_tvalid;
      desc_was_data    = desc_tdata;
      drive_input(DESC, desc_taken);
      // A core reset does not release the descriptor source from its offer
      if (desc_was_offered && !desc_taken && (desc_tvalid !== 1'b1 || desc_tdata !== desc_was_data))
        fail("the bench withdrew or changed a descriptor on offer before it was taken");
      settle(DESC);
      if (entry[DESC] == status_shown + 1) idle_cycle = cycle;
      drive_input(LLR, llr_taken);
      drive_input(HIN, hin_taken);
      harq_out_tready = sink_ready(0);
      dec_tready      = sink_ready(1);
    end
  end

  // APB DOMAIN AS SEEN AT THE PINS
  logic [2:0] apb_sync   = '0;
  bit         apb_acted  = 1'b0;

  always @(posedge pclk) begin : apb_side
    if (apb_sync[2]) apb_acted = 1'b1;
    apb_sync = {apb_sync[1:0], ~presetn};
  end

  // APB MASTER
  bit  apb_lock    = 1'b0;
  real apb_free_at = -1.0;             // an access may start at once when called at this time

  // Wait states of the accesses that completed without an error: APB registers, counters, table commands
  int  waits_least [3] = '{default: APB_TIMEOUT};
  int  waits_most  [3] = '{default: 0};

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit abandoned);
    int waits = 0;

    while (apb_lock) @(posedge pclk);
    apb_lock  = 1'b1;
    rdata     = '0;
    error     = 1'b0;
    abandoned = 1'b0;
    if ($realtime != apb_free_at) begin
      @(posedge pclk);
      #(0.2 * pclk_period_ns);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : '0;
    @(posedge pclk);
    #(0.2 * pclk_period_ns);
    apb_penable = 1'b1;

    forever begin
      @(negedge pclk);
      if (presetn !== 1'b1) begin
        abandoned = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > APB_TIMEOUT) fatal($sformatf("APB access to 0x%03h never completed", address));
    end
    if (!abandoned) begin
      rdata = apb_prdata;
      error = apb_pslverr;
      if (waits == 0) fail($sformatf("APB access to 0x%03h completed without a wait state", address));
      if (error === 1'b0) begin
        int kind = address < ADDR_TABLE_CMD ? 0 : address == ADDR_TABLE_CMD ? 2 : 1;
        if (waits < waits_least[kind]) waits_least[kind] = waits;
        if (waits > waits_most[kind]) waits_most[kind] = waits;
      end
      if ($isunknown(error) || (!write && $isunknown(rdata)))
        fail($sformatf("APB access to 0x%03h returned unknown bits", address));
    end

    @(posedge pclk);
    #(0.2 * pclk_period_ns);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_free_at = $realtime;
    apb_lock    = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit          error, abandoned;
    apb_access(1'b1, address, data, rdata, error, abandoned);
    if (abandoned) fail($sformatf("APB write to 0x%03h abandoned by an APB reset", address));
    else if (error !== expect_error)
      fail($sformatf("APB write to 0x%03h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error, abandoned;
    apb_access(1'b0, address, '0, data, error, abandoned);
    if (abandoned) fail($sformatf("APB read of 0x%03h abandoned by an APB reset", address));
    else if (error !== expect_error)
      fail($sformatf("APB read of 0x%03h: pslverr %b, expected %b", address, error, expect_error));
    else if (error && data !== '0)
      fail($sformatf("APB read of 0x%03h failed with data %h, expected 0", address, data));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // TABLE
  task automatic load_table();
    logic [31:0] held  [8];
    bit          known [8] = '{default: 1'b0};

    apb_write(ADDR_CTRL, '0);
    for (int w = 0; w < 256; w++) begin
      apb_write(ADDR_TABLE_ADDR, 32'(w));
      for (int i = 0; i < 8; i++) begin
        if (!known[i] || held[i] !== table_mem[w][32*i +: 32]) begin
          apb_write(ADDR_TABLE_DATA + 12'(4 * i), table_mem[w][32*i +: 32]);
          held[i]  = table_mem[w][32*i +: 32];
          known[i] = 1'b1;
        end
      end
      apb_write(ADDR_TABLE_CMD, TABLE_WRITE);
    end
  endtask

  task automatic expect_table_word(int w);
    apb_write(ADDR_TABLE_ADDR, 32'(w));
    apb_write(ADDR_TABLE_CMD, TABLE_READ);
    for (int i = 0; i < 8; i++) begin
      logic [31:0] data;
      apb_read(ADDR_TABLE_DATA + 12'(4 * i), data);
      if (data !== table_mem[w][32*i +: 32])
        fail($sformatf("table word %0d bits [%0d:%0d] read back %h, expected %h",
                       w, 32 * i + 31, 32 * i, data, table_mem[w][32*i +: 32]));
    end
  endtask

  // Every counter counts from its reset, and no block has run since
  task automatic expect_counters_clear();
    apb_expect(ADDR_BLOCKS, 32'h0);
    apb_expect(ADDR_CRC_FAILS, 32'h0);
    apb_expect(ADDR_STALL_CYCLES, 32'h0);
  endtask

  // SEQUENCING
  task automatic core_step();
    @(posedge clk);
    #(0.35 * period_ns);
  endtask

  task automatic idle_cycles(int count);
    repeat (count) core_step();
  endtask

  task automatic wait_core_running();
    int limit = 100;
    while (!(core_acted && core_sync == 3'b000 && rst_n === 1'b1)) begin
      core_step();
      if (--limit == 0) fatal("the core never left reset");
    end
  endtask

  task automatic wait_apb_running();
    int limit = 100;
    while (!(apb_acted && apb_sync == 3'b000 && presetn === 1'b1)) begin
      @(posedge pclk);
      #(0.2 * pclk_period_ns);
      if (--limit == 0) fatal("the APB domain never left reset");
    end
  endtask

  // A step of a wait that ends the run once no beat has moved for longer than any block can decode
  task automatic patient_step(string what);
    string stuck = "";
    core_step();
    if (cycle - progress_cycle <= watchdog_limit) return;
    for (int s = 0; s < STREAMS; s++)
      if (!stream_done(s))
        stuck = {stuck, $sformatf(", %s at block %0d beat %0d", stream_name(s), schedule[entry[s]], beat[s])};
    fatal($sformatf("%s: no transfer for %0d cycles%s", what, watchdog_limit, stuck));
  endtask

  task automatic wait_done(string what);
    progress_cycle = cycle;
    while (!all_done()) patient_step(what);
  endtask

  task automatic wait_until_passed(int s, int position, string what);
    progress_cycle = cycle;
    while (!passed(s, position)) patient_step(what);
  endtask

  task automatic queue_case();
    for (int b = 0; b < blocks; b++) add_block(b);
  endtask

  // Sinks take every offered beat for a while, so a stray beat shows, and the counters agree
  task automatic final_checks();
    sink_mode = '{SINK_READY, SINK_READY};
    idle_cycles(64);
    if (!all_done()) fail("the run ended with beats still owed");
    apb_expect(ADDR_BLOCKS, 32'(blocks_since_reset));
    apb_expect(ADDR_CRC_FAILS, 32'(fails_since_reset));
    apb_expect(ADDR_STATUS, 32'h0, STATUS_RESET | STATUS_BUSY);
    if (core_resets == 1) begin
      for (int s = 0; s < STREAMS; s++) begin
        int owed = 0;
        for (int i = 0; i < scheduled; i++) owed += beat_count[s][schedule[i]];
        if (moved[s] != owed) fail($sformatf("%0d %s beats moved, %0d scheduled", moved[s], stream_name(s), owed));
      end
    end
    $display("beats moved: %0d descriptors, %0d llr, %0d harq_in, %0d harq_out, %0d dec",
             moved[DESC], moved[LLR], moved[HIN], moved[HOUT], moved[DEC]);
    $display("APB wait states: APB registers %0d to %0d, counters %0d to %0d, table commands %0d to %0d",
             waits_least[0], waits_most[0], waits_least[1], waits_most[1], waits_least[2], waits_most[2]);
  endtask

  function automatic int valid_block(int rank);
    int found = 0;
    for (int b = 0; b < blocks; b++) begin
      if (!block_valid[b]) continue;
      if (found == rank) return b;
      found++;
    end
    return -1;
  endfunction

  // TESTS
  task automatic test_playback();
    queue_case();
    wait_done(test);
  endtask

  int max_core_cycles  = 0;
  int core_cycles_read = 0;
  int core_cycles_done = 0;

  // The case, then a block whose llr tlast disagrees with the count, both ways
  task automatic test_stop();
    int chosen = -1;
    for (int b = 0; b < blocks; b++)
      if (block_valid[b] && beat_count[LLR][b] >= 2 && (chosen < 0 || beat_count[HOUT][b] < beat_count[HOUT][chosen]))
        chosen = b;
    if (chosen < 0) fatal("stop needs a valid block of two llr beats or more");
    queue_case();
    add_block(chosen, TLAST_MISSING);
    add_block(chosen, TLAST_EARLY);
    wait_done(test);
  endtask

  task automatic test_workload();
    queue_case();
    fork begin
      fork
        wait_done(test);
        forever begin
          logic [31:0] value;
          wait (core_cycles_asked > core_cycles_read);
          core_cycles_read++;
          apb_read(ADDR_CORE_CYCLES, value);
          if (int'(value) > max_core_cycles) max_core_cycles = int'(value);
          core_cycles_done++;
        end
      join_any
      wait (core_cycles_asked == core_cycles_done);
      disable fork;
    end join

    if (core_cycles_done == 0 || harq_cycles == 0)
      fail("the workload holds no BG1 block at Z = 384, so neither figure can be measured");
    // One edge a row group a cycle bounds both from below (76 core edges, 1,584 beats).
    if (core_cycles_done > 0 && max_core_cycles < 76 * 24)
      fail($sformatf("CORE_CYCLES reads %0d, below the 1,824 cycles that the core layers' edges need", max_core_cycles));
    if (harq_cycles > 0 && harq_cycles < 1584)
      fail($sformatf("a full BG1 Z = 384 buffer left in %0d cycles, fewer than its 1,584 beats", harq_cycles));
    $display("FIGURE core_cycles %0d", max_core_cycles);
    $display("FIGURE harq_cycles %0d", harq_cycles);
  endtask

  task automatic test_backpressure();
    sink_mode    = '{SINK_RANDOM, SINK_RANDOM};
    sink_percent = 50;
    gap_percent  = 30;
    queue_case();
    wait_done(test);
  endtask

  task automatic test_stall();
    logic [31:0] stalls;
    sink_mode      = '{SINK_HOLDS, SINK_HOLDS};
    hold_ready_max = 40;
    hold_stop_max  = 300;
    gap_percent    = 20;
    queue_case();
    wait_done(test);
    apb_read(ADDR_STALL_CYCLES, stalls);
    $display("STALL_CYCLES %0d", stalls);
    if (stalls == 0) fail("STALL_CYCLES is 0 after long holds on both outputs");

    sink_mode   = '{SINK_READY, SINK_READY};
    gap_percent = 0;
    order_checks();
  endtask

  // Cycles from a block's descriptor to its first or last beat on a stream
  function automatic longint since_descriptor(bit last, int s, int position);
    return (last ? last_move[s][position] : first_move[s][position]) - first_move[DESC][position];
  endfunction

  // One block played from idle three times with every sink ready, then with its last harq_out
  // beats held while the decision sink stays ready
  task automatic order_checks();
    int     chosen = valid_block(0);
    int     tails [4] = '{1, 2, 3, 7};
    int     gaps  [3] = '{41, 43, 46};
    int     plays [3];
    longint latency;

    if (chosen < 0) fatal("the order checks need a valid block");

    // The block sequence has fixed waits, so the same stimulus from idle gives the same beat times.
    foreach (gaps[i]) begin
      idle_cycles(gaps[i]);
      plays[i] = scheduled;
      add_block(chosen);
      wait_done("block played from idle");
    end
    for (int i = 1; i < 3; i++) begin
      for (int s = LLR; s < STREAMS; s++) begin
        if (beat_count[s][chosen] == 0) continue;
        if (since_descriptor(1'b0, s, plays[i]) != since_descriptor(1'b0, s, plays[0])
            || since_descriptor(1'b1, s, plays[i]) != since_descriptor(1'b1, s, plays[0]))
          fail($sformatf("play %0d of block %0d: %s beats %0d to %0d cycles after the descriptor, not %0d to %0d",
                         i, chosen, stream_name(s),
                         since_descriptor(1'b0, s, plays[i]), since_descriptor(1'b1, s, plays[i]),
                         since_descriptor(1'b0, s, plays[0]), since_descriptor(1'b1, s, plays[0])));
      end
    end

    // Held for twice the time from the last harq_out beat to the first decision beat seen above,
    // so decoding ends during the hold unless the held beats fill the HARQ-out FIFO
    latency      = first_move[DEC][plays[0]] - last_move[HOUT][plays[0]];
    if (latency <= 0) fatal("order checks: the first decision beat came before the last harq_out beat");
    tail_hold    = 2 * latency < watchdog_limit / 2 ? 2 * int'(latency) : watchdog_limit / 2;
    $display("order checks: block %0d, %0d cycles from the last harq_out beat to the first decision beat", chosen, latency);
    sink_mode[0] = SINK_TAIL;
    foreach (tails[i]) begin
      tail_entry = scheduled;
      tail_beats = tails[i];
      tail_until = -1;
      add_block(chosen);
      if (i % 2 == 1) add_block(chosen);
      wait_done("block with its last harq_out beats held");
    end
    sink_mode[0] = SINK_READY;
  endtask

  localparam int PHASE_INTAKE  = 0;
  localparam int PHASE_COMBINE = 1;
  localparam int PHASE_DECODE  = 2;
  localparam int PHASE_READOUT = 3;
  localparam int PHASE_HELD    = 4;
  localparam int PHASE_IDLE    = 5;
  localparam int PHASE_OFFERED = 6;    // held descriptor, and the next one waiting at the port

  // Reset of the core alone in one phase of a block, then a clean block from the first cycle.
  // With stop_streams the sources and sinks stop in mid-packet before the reset and resume after
  // it, and the sources then start the next block, as the interface requires of them.
  // In PHASE_OFFERED a third descriptor is on offer and not taken when the reset comes. It stays
  // on offer through the reset and is the clean block that follows.
  task automatic reset_core_once(int phase, real fall_offset, real rise_offset, int hold_edges, bit apb_checks,
                                 int played = -1, bit stop_streams = 1'b0);
    int          first  = played < 0 ? valid_block(0) : played;
    int          second = valid_block(1) < 0 ? first : valid_block(1);
    int          base   = scheduled;
    int          opened = phase == PHASE_IDLE ? 0 : 2;
    logic [31:0] status;
    int          polls;
    int          desc_moves;
    longint      left_reset;

    place_block(base + opened, first);
    restart_entry           = base + opened;
    restart_end             = base + opened + 1;
    if (opened > 0) begin
      add_block(first);
      add_block(second);
    end
    if (phase == PHASE_OFFERED) add_block(first);
    if (phase == PHASE_READOUT && !stop_streams) sink_mode[1] = SINK_STOPPED;

    progress_cycle = cycle;
    case (phase)
      PHASE_INTAKE:  while (!reached(LLR, base, beat_count[LLR][first] / 2)) patient_step("intake phase");
      PHASE_COMBINE: while (!reached(HOUT, base, beat_count[HOUT][first] / 2)) patient_step("combine phase");
      PHASE_DECODE: begin
        wait_until_passed(HOUT, base, "decode phase");
        idle_cycles(4);
      end
      PHASE_READOUT: begin
        if (stop_streams)
          while (!reached(DEC, base, 2)) patient_step("readout phase");
        else
          while (s_dec_tvalid !== 1'b1) patient_step("readout phase");
        idle_cycles(6);
      end
      PHASE_HELD: wait_until_passed(DESC, base + 1, "held descriptor");
      PHASE_OFFERED:
        while (!passed(DESC, base + 1) || !reached(HOUT, base, beat_count[HOUT][first] / 2))
          patient_step("descriptor waiting at the port");
      default: begin
        idle_cycles(20);
        if (s_desc_tready !== 1'b1) fail("desc_tready low while idle with RUN and TABLE_OK set");
      end
    endcase

    if (stop_streams) stop_in_packet(base, first);
    if (phase == PHASE_OFFERED && (reached(DESC, restart_entry, 1) || s_desc_tvalid !== 1'b1 || s_desc_tready !== 1'b0))
      fail($sformatf("no descriptor waiting at the port before the reset: tvalid %b tready %b, %0d of %0d taken",
                     s_desc_tvalid, s_desc_tready, entry[DESC] - base, scheduled - base));

    // Offsets stay clear of the falling edge: Verilator loses the opposite edge's event when a
    // process that waited for one edge resumes from a delay exactly on the other.
    @(posedge clk);
    #(fall_offset * period_ns);
    rst_n = 1'b0;
    desc_moves = moved[DESC];
    while (!core_in_reset) core_step();
    if (moved[DESC] != desc_moves)
      fail("a descriptor was taken between the reset pin falling and the reset, with the hold register full");
    if (!stop_streams) sink_mode[1] = SINK_READY;

    if (apb_checks) begin
      logic [31:0] data;
      apb_read(ADDR_BLOCKS, data, 1'b1);
      apb_write(ADDR_TABLE_CMD, TABLE_READ, 1'b1);
      apb_expect(ADDR_STATUS, STATUS_RESET, STATUS_RESET);
      apb_expect(ADDR_ID, ID_VALUE);
      apb_expect(ADDR_CTRL, CTRL_RUN | CTRL_TABLE_OK, CTRL_RUN | CTRL_TABLE_OK);
      if (!core_in_reset) fail("the core left reset during the APB checks");
    end

    repeat (hold_edges) @(posedge clk);
    #(rise_offset * period_ns);
    rst_n = 1'b1;
    wait_core_running();
    left_reset = cycle;
    if (stop_streams) begin
      idle_cycles(11);
      paused    = '{1'b0, 1'b0, 1'b0};
      sink_mode = '{SINK_READY, SINK_READY};
    end

    // No descriptor is taken before TABLE_OK is written again, so the counters can be read clear
    if (apb_checks) begin
      polls = 0;
      do begin
        apb_read(ADDR_STATUS, status);
        if (++polls > 20) fatal("STATUS.CORE_RESET still set long after the core left reset");
      end while (status[0] !== 1'b0);
      expect_counters_clear();
    end

    // The table stays, its ready state does not
    apb_write(ADDR_CTRL, '0);
    if (reached(DESC, restart_entry, 1))
      fail($sformatf("descriptor of block %0d taken after the core reset before TABLE_OK was written again",
                     schedule[restart_entry]));
    apb_write(ADDR_CTRL, CTRL_RUN | CTRL_TABLE_OK);
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      if (++polls > 20) fatal("STATUS.CORE_RESET still set long after the core left reset");
    end while (status[0] !== 1'b0);
    apb_expect(ADDR_BLOCKS, 32'h0);

    wait_done($sformatf("block after a core reset in phase %0d", phase));
    if (phase == PHASE_OFFERED)
      $display("descriptor on offer through the reset: block %0d taken %0d cycles after the core left reset",
               schedule[restart_entry], first_move[DESC][restart_entry] - left_reset);
    apb_expect(ADDR_BLOCKS, 32'(blocks_since_reset));
    apb_expect(ADDR_CRC_FAILS, 32'(fails_since_reset));
  endtask

  // Sources stop after their beat on offer is taken and sinks drop tready, so at least one
  // stream of the block stands in mid-packet when the reset comes. A source whose packet has
  // not started keeps its first beat on offer, because AXI4-Stream does not let it withdraw.
  function automatic bit in_packet(int s, int position);
    return reached(s, position, 1) && !passed(s, position);
  endfunction

  task automatic stop_in_packet(int position, int b);
    bit open_packet = 1'b0;

    paused    = '{1'b0, 1'b1, 1'b1};
    sink_mode = '{SINK_STOPPED, SINK_STOPPED};
    progress_cycle = cycle;
    while ((in_packet(LLR, position) && llr_tvalid) || (in_packet(HIN, position) && harq_in_tvalid))
      patient_step("sources stopping");
    idle_cycles(17);
    for (int s = LLR; s < STREAMS; s++)
      if (in_packet(s, position)) open_packet = 1'b1;
    if (!open_packet) fail($sformatf("block %0d has no stream in mid-packet at the reset", b));
    $display("reset with streams stopped: llr %0d, harq_in %0d, harq_out %0d, dec %0d of %0d, %0d, %0d, %0d beats",
             entry[LLR] == position ? beat[LLR] : -1, entry[HIN] == position ? beat[HIN] : -1,
             entry[HOUT] == position ? beat[HOUT] : -1, entry[DEC] == position ? beat[DEC] : -1,
             beat_count[LLR][b], beat_count[HIN][b], beat_count[HOUT][b], beat_count[DEC][b]);
  endtask

  // CORE WINDOW
  // A block whose new LLRs all fall in the core columns decodes layers 0 to 3 alone, so every
  // stall of its decode lies in those layers. Played from idle with the sinks ready, its
  // CORE_CYCLES is at least q cycles an edge and at most the layers' spans, each stretched to the
  // next layer's prefetch where that is longer, plus the stall cycles that the block added.
  function automatic bit core_only(int b);
    logic [63:0] word    = desc_mem[b];
    int          z       = int'(word[8:0]);
    int          columns = word[9] ? 12 : 24;    // core columns after the two punctured ones
    return block_valid[b] && word[11:10] == 2'd0 && !word[13]
           && int'(word[48:32]) + int'(word[31:19]) <= columns * z;
  endfunction

  function automatic void check_core_window(int b, int value, int stalls);
    logic [63:0] word   = desc_mem[b];
    int          z      = int'(word[8:0]);
    int          q      = z / lanes_of(z);
    int          degree [4];
    int          span;
    int          prefetch;
    int          least  = 0;
    int          most   = 0;

    degree = word[9] ? '{8, 10, 8, 10} : '{19, 19, 19, 19};
    foreach (degree[l]) begin
      least += degree[l] * q;
      span   = degree[l] * q + degree[l] + 10;
      if (l == 3) begin
        most += span;
      end else begin
        prefetch = 14 * ((degree[l + 1] + 2) / 3) + 4;
        most += span + 1 > prefetch ? span + 1 : prefetch;
      end
    end
    most += stalls;
    $display("core window of block %0d (%s): CORE_CYCLES %0d with %0d stall cycles, %0d to %0d for %0d lanes of %0d words",
             b, block_text(b), value, stalls, least, most, lanes_of(z), q);
    if (value < least || value > most)
      fail($sformatf("CORE_CYCLES of block %0d (%s) reads %0d, outside %0d to %0d for %0d lanes of %0d words",
                     b, block_text(b), value, least, most, lanes_of(z), q));
  endfunction

  task automatic core_window_checks();
    int checked = 0;

    for (int b = 0; b < blocks; b++) begin
      logic [31:0] stalls_start;
      logic [31:0] stalls_end;
      logic [31:0] value;

      if (!core_only(b)) continue;
      idle_cycles(20);
      apb_read(ADDR_STALL_CYCLES, stalls_start);
      add_block(b);
      wait_done("block with new LLRs in the core columns only");
      apb_read(ADDR_CORE_CYCLES, value);
      apb_read(ADDR_STALL_CYCLES, stalls_end);
      check_core_window(b, int'(value), int'(stalls_end - stalls_start));
      checked++;
    end
    if (checked == 0) fatal($sformatf("case %s holds no block with new LLRs in the core columns only", case_name));
  endtask

  // The first case with long holds on both outputs, the core window of each block of every case
  // that reaches only core columns, then core resets with the streams stopped in mid-packet,
  // around the last block with HARQ in
  task automatic test_directed();
    int          combined = -1;
    logic [31:0] stalls;

    sink_mode      = '{SINK_HOLDS, SINK_HOLDS};
    hold_ready_max = 40;
    hold_stop_max  = 120;
    gap_percent    = 20;
    for (int b = 0; b < case_end[0]; b++) add_block(b);
    wait_done(test);
    apb_read(ADDR_STALL_CYCLES, stalls);
    $display("STALL_CYCLES %0d", stalls);

    sink_mode   = '{SINK_READY, SINK_READY};
    gap_percent = 0;
    core_window_checks();

    for (int b = 0; b < blocks; b++)
      if (block_valid[b] && beat_count[HIN][b] > 0) combined = b;
    if (combined < 0) fatal("directed needs a block with HARQ in");
    reset_core_once(PHASE_INTAKE,  0.17, 0.58, 5, 1'b0, combined, 1'b1);
    reset_core_once(PHASE_COMBINE, 0.44, 0.09, 8, 1'b0, combined, 1'b1);
    reset_core_once(PHASE_READOUT, 0.73, 0.36, 6, 1'b0, combined, 1'b1);
    reset_core_once(PHASE_OFFERED, 0.61, 0.19, 7, 1'b0, combined, 1'b1);
  endtask

  task automatic test_reset_core();
    if (valid_block(0) < 0) fatal("reset_core needs a valid block");
    reset_core_once(PHASE_INTAKE,  0.13, 0.62, 6,  1'b1);
    reset_core_once(PHASE_COMBINE, 0.48, 0.05, 9,  1'b0);
    reset_core_once(PHASE_IDLE,    0.22, 0.78, 4,  1'b0);
    reset_core_once(PHASE_DECODE,  0.87, 0.41, 5,  1'b0);
    reset_core_once(PHASE_READOUT, 0.31, 0.95, 12, 1'b0);
    reset_core_once(PHASE_HELD,    0.69, 0.27, 7,  1'b0);
    reset_core_once(PHASE_OFFERED, 0.26, 0.84, 5,  1'b1);
    reset_core_table_write();
    reset_core_early_write();
  endtask

  // Core reset while idle, with CTRL left at RUN and TABLE_OK and a descriptor on offer from the
  // reset on. A CTRL write that ends while rst_n is low must not make the table ready, and
  // neither must the value that CTRL keeps. A write of that same value after the reset must.
  task automatic reset_core_table_write();
    int          first = valid_block(0);
    int          base  = scheduled;
    logic [31:0] status;
    int          polls = 0;
    longint      written;

    place_block(base, first);
    restart_entry = base;
    restart_end   = base + 1;
    idle_cycles(20);

    @(posedge clk);
    #(0.38 * period_ns);
    rst_n = 1'b0;
    while (!core_in_reset) core_step();
    apb_write(ADDR_CTRL, CTRL_RUN | CTRL_TABLE_OK);
    if (!core_in_reset) fail("the core left reset during the CTRL write");
    @(posedge clk);
    #(0.57 * period_ns);
    rst_n = 1'b1;

    // A core register in the first APB cycle after rst_n rises
    apb_read(ADDR_BLOCKS, status, 1'b1);
    wait_core_running();
    do begin
      apb_read(ADDR_STATUS, status);
      if (++polls > 20) fatal("STATUS.CORE_RESET still set long after the core left reset");
    end while (status[0] !== 1'b0);
    apb_expect(ADDR_BLOCKS, 32'h0);
    apb_expect(ADDR_CTRL, CTRL_RUN | CTRL_TABLE_OK);

    idle_cycles(400);
    if (reached(DESC, base, 1))
      fail("descriptor taken after a core reset with no CTRL write since rst_n rose");
    written = cycle;
    apb_write(ADDR_CTRL, CTRL_RUN | CTRL_TABLE_OK);
    wait_done("block after rewriting CTRL with its own value");
    if (first_move[DESC][base] < written)
      fail("descriptor taken before CTRL was written after the core reset");
    apb_expect(ADDR_BLOCKS, 32'(blocks_since_reset));
  endtask

  // Core reset while idle, and CTRL written in the first APB cycle after rst_n rises. The write
  // counts, and the descriptor waits out the 24 cycles in which the core stays quiet.
  task automatic reset_core_early_write();
    int     first = valid_block(0);
    int     base  = scheduled;
    longint left_reset;

    place_block(base, first);
    restart_entry = base;
    restart_end   = base + 1;
    idle_cycles(20);

    @(posedge clk);
    #(0.71 * period_ns);
    rst_n = 1'b0;
    while (!core_in_reset) core_step();
    repeat (6) @(posedge clk);
    #(0.23 * period_ns);
    rst_n = 1'b1;
    fork
      apb_write(ADDR_CTRL, CTRL_RUN | CTRL_TABLE_OK);
      begin
        wait_core_running();
        left_reset = cycle;
      end
    join

    wait_done("block after a CTRL write in the first APB cycle after a core reset");
    $display("CTRL written in the first APB cycle after the core reset: block %0d taken %0d cycles after the core left reset",
             first, first_move[DESC][base] - left_reset);
    if (first_move[DESC][base] - left_reset <= 24)
      fail($sformatf("descriptor taken %0d cycles after the core left reset, inside its 24 quiet cycles",
                     first_move[DESC][base] - left_reset));
    apb_expect(ADDR_BLOCKS, 32'(blocks_since_reset));
  endtask

  // Reset of the APB domain alone while a block runs, with a core access in flight
  task automatic test_reset_apb();
    int          first  = valid_block(0);
    int          second = valid_block(1) < 0 ? first : valid_block(1);
    int          base   = scheduled;
    logic [31:0] data;
    bit          error, abandoned;

    if (first < 0) fatal("reset_apb needs a valid block");
    add_block(first);
    add_block(second);
    progress_cycle = cycle;
    while (!reached(HOUT, base, 1)) patient_step("combine phase");

    fork
      apb_access(1'b0, ADDR_BLOCKS, '0, data, error, abandoned);
    join_none
    wait (apb_psel && apb_penable);
    @(posedge pclk);
    #(0.37 * pclk_period_ns);
    presetn = 1'b0;
    wait (!apb_lock);
    repeat (5) @(posedge pclk);
    #(0.71 * pclk_period_ns);
    presetn = 1'b1;

    // First APB cycle after the reset ends: the access starts in it
    do begin
      @(posedge pclk);
      #(0.2 * pclk_period_ns);
    end while (apb_sync != 3'b000);
    apb_free_at = $realtime;
    apb_expect(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_TABLE_ADDR, 32'h0, 32'hFF);

    // The block in flight finishes; with CTRL.RUN clear nothing else starts
    wait_until_passed(DEC, base, "block across an APB reset");
    core_step();
    quiet = 1'b1;
    idle_cycles(300);
    quiet = 1'b0;
    apb_expect(ADDR_BLOCKS, 32'(blocks_since_reset));

    apb_write(ADDR_CTRL, CTRL_RUN | CTRL_TABLE_OK);
    wait_done("block after an APB reset");

    // Core registers as the first access after an APB reset, with the core idle. Another core
    // access comes just before each reset, so a stale answer from it would show.
    idle_cycles(20);
    apb_read(ADDR_CRC_FAILS, data);
    reset_apb_domain(0.37, 0.71, 5);
    apb_expect(ADDR_BLOCKS, 32'(blocks_since_reset));
    reset_apb_domain(0.58, 0.12, 4);
    apb_write(ADDR_TABLE_CMD, TABLE_READ);
    for (int i = 0; i < 8; i++)
      apb_expect(ADDR_TABLE_DATA + 12'(4 * i), table_mem[0][32*i +: 32]);
  endtask

  // APB reset alone, released off the pclk edges; returns in the first APB cycle after it ends
  task automatic reset_apb_domain(real fall_offset, real rise_offset, int hold_edges);
    @(posedge pclk);
    #(fall_offset * pclk_period_ns);
    presetn = 1'b0;
    repeat (hold_edges) @(posedge pclk);
    #(rise_offset * pclk_period_ns);
    presetn = 1'b1;
    do begin
      @(posedge pclk);
      #(0.2 * pclk_period_ns);
    end while (apb_sync != 3'b000);
    apb_free_at = $realtime;
  endtask

  task automatic test_table();
    logic [31:0] data;
    logic [11:0] unlisted [6] = '{12'h034, 12'h038, 12'h03C, 12'h050, 12'h100, 12'hFFC};
    int          first  = valid_block(0);
    int          second = valid_block(1) < 0 ? first : valid_block(1);
    int          base;

    if (first < 0) fatal("table needs a valid block");
    apb_write(ADDR_CTRL, '0);
    for (int w = 0; w < 256; w++) expect_table_word(w);

    // Refused while RUN is set: the word must not change
    apb_write(ADDR_CTRL, CTRL_RUN | CTRL_TABLE_OK);
    apb_write(ADDR_TABLE_ADDR, 32'd5);
    for (int i = 0; i < 8; i++) apb_write(ADDR_TABLE_DATA + 12'(4 * i), ~table_mem[5][32*i +: 32]);
    apb_write(ADDR_TABLE_CMD, TABLE_WRITE, 1'b1);
    apb_write(ADDR_TABLE_CMD, TABLE_READ, 1'b1);

    foreach (unlisted[i]) begin
      apb_read(unlisted[i], data, 1'b1);
      apb_write(unlisted[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb_expect(ADDR_ID, ID_VALUE);

    // Refused while a block is busy, even with RUN clear
    base = scheduled;
    sink_mode[1] = SINK_STOPPED;
    add_block(first);
    progress_cycle = cycle;
    while (s_dec_tvalid !== 1'b1) patient_step("first decision beat");
    apb_write(ADDR_CTRL, CTRL_TABLE_OK);
    apb_expect(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_RESET);
    apb_write(ADDR_TABLE_CMD, TABLE_WRITE, 1'b1);
    sink_mode[1] = SINK_READY;
    wait_done("block during table commands");
    for (int polls = 0; polls < 40; polls++) begin
      apb_read(ADDR_STATUS, data);
      if (data[1] === 1'b0) break;
    end
    if (data[1] !== 1'b0) fail("STATUS.BUSY stays set after the block's status beat");
    expect_table_word(5);

    apb_write(ADDR_CTRL, CTRL_RUN | CTRL_TABLE_OK);
    add_block(second);
    wait_done("block after the table checks");
  endtask

  // LEN_ERR belongs to the block whose tlast disagreed. Each faulty block is followed by a
  // block with every tlast right, with and without HARQ in, or by an invalid descriptor.
  task automatic test_len_err();
    int first    = 0;                  // no HARQ in, played first
    int combined = 1;                  // HARQ in
    int fresh    = 2;                  // the same without HARQ in
    int invalid  = 3;
    int faults [3] = '{TLAST_MISSING, TLAST_EARLY, TLAST_BEFORE_LAST};

    if (blocks != 4 || !block_valid[combined] || beat_count[HIN][combined] == 0 || !block_valid[fresh]
        || beat_count[HIN][fresh] != 0 || block_valid[invalid] || beat_count[LLR][combined] < 3)
      fatal("len_err needs a case of a block, the block with HARQ in, without it, and an invalid descriptor");
    add_block(first);
    foreach (faults[i]) begin
      add_block(combined, TLAST_RIGHT, faults[i]);
      add_block(fresh);
      add_block(combined, TLAST_RIGHT, faults[i]);
      add_block(invalid);
      add_block(combined, TLAST_RIGHT, faults[i]);
      add_block(combined);
      add_block(combined, faults[i]);
      add_block(fresh);
      add_block(combined, faults[i]);
      add_block(invalid);
      add_block(fresh, faults[i]);
      add_block(combined);
    end
    add_block(combined, TLAST_MISSING, TLAST_EARLY);
    add_block(invalid);
    add_block(fresh);
    wait_done(test);
  endtask

  // STATUS.BUSY while blocks follow each other, read as often as APB allows until the last
  // entry's status beat. A read counts only when every cycle from four pclk cycles before its
  // start to its end had a descriptor taken and not yet answered by its status beat, which
  // covers the core register and both synchronizer stages.
  task automatic busy_reads(int last_entry, string what);
    logic [31:0] data;
    int          margin   = int'(4.0 * pclk_period_ns / period_ns) + 2;
    int          judged   = 0;
    int          handover = 0;         // judged reads that began within 40 cycles of a status beat
    longint      start;
    longint      since;

    progress_cycle = cycle;
    while (status_shown < last_entry) begin
      start = cycle;
      since = cycle - status_cycle;
      apb_read(ADDR_STATUS, data);
      if (idle_cycle >= start - margin) continue;
      judged++;
      if (since < 40) handover++;
      if ((data & (STATUS_BUSY | STATUS_RESET)) !== STATUS_BUSY)
        fail($sformatf("%s: STATUS reads %h, expected BUSY: the descriptor of block %0d was taken %0d cycles before the read and its block has not ended (%0d of %0d status beats sent)",
                       what, data, schedule[status_shown + 1], start - first_move[DESC][status_shown + 1],
                       status_shown + 1 - segment_start, last_entry + 1 - segment_start));
      if (cycle - progress_cycle > watchdog_limit) fatal({what, ": no transfer while reading STATUS"});
    end
    $display("%s: %0d STATUS reads judged, %0d of them begun within 40 cycles of a status beat; each descriptor taken at least %0d cycles before the previous status beat",
             what, judged, handover, least_lead);
  endtask

  // STATUS reads with RUN clear and a descriptor held, counted and judged as one check
  task automatic held_reads(int count, int held, string what);
    logic [31:0] data;
    int          wrong = 0;
    logic [31:0] seen  = '0;
    for (int i = 0; i < count; i++) begin
      apb_read(ADDR_STATUS, data);
      if ((data & (STATUS_BUSY | STATUS_RESET)) !== STATUS_BUSY) begin
        wrong++;
        seen = data;
      end
    end
    if (wrong > 0)
      fail($sformatf("STATUS reads %h on %0d of %0d reads %s, expected BUSY while the descriptor of block %0d is held",
                     seen, wrong, count, what, held));
  endtask

  task automatic test_busy_held();
    int           first       = 0;
    int           second      = 1;
    int           invalid     = 2;
    int           short_block = 3;     // BG2 at Z = 2
    int           pattern [8];
    int           base;
    int           word;
    logic [255:0] altered;
    logic [31:0]  data;

    if (blocks != 4 || !block_valid[first] || !block_valid[second] || block_valid[invalid] || !block_valid[short_block])
      fatal("busy_held needs a case of two blocks, an invalid descriptor and a short block");
    pattern = '{invalid, invalid, short_block, invalid, first, invalid, short_block, invalid};

    // Back to back with RUN set, every descriptor taken during the block before
    for (int i = 0; i < 24; i++) add_block(i % 2 == 0 ? first : second);
    for (int i = 0; i < 64; i++) add_block(pattern[i % 8]);
    busy_reads(scheduled - 1, "blocks back to back");
    wait_done("blocks back to back");

    // Held descriptor with RUN clear
    base = scheduled;
    sink_mode[1] = SINK_STOPPED;
    add_block(first);
    add_block(second);
    progress_cycle = cycle;
    while (!passed(DESC, base + 1) || s_dec_tvalid !== 1'b1) patient_step("second descriptor taken during the first block");
    apb_write(ADDR_CTRL, CTRL_TABLE_OK);
    apb_expect(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_RESET);
    sink_mode[1] = SINK_READY;
    wait_until_passed(DEC, base, "first block with RUN clear");
    idle_cycles(100);
    quiet = 1'b1;
    held_reads(1, second, $sformatf("100 cycles after block %0d ended with RUN clear", first));

    // The word holds BG2 layer 0's first edge; its shift at lifting set 0 moves by one
    word    = int'(table_mem[5][7:0]);
    altered = table_mem[word] ^ (256'd1 << 10);
    apb_write(ADDR_TABLE_ADDR, 32'(word));
    for (int i = 0; i < 8; i++) apb_write(ADDR_TABLE_DATA + 12'(4 * i), altered[32*i +: 32]);
    apb_write(ADDR_TABLE_CMD, TABLE_READ, 1'b1);
    for (int i = 0; i < 8; i++) begin
      apb_read(ADDR_TABLE_DATA + 12'(4 * i), data);
      if (data !== altered[32*i +: 32])
        fail($sformatf("TABLE_DATA%0d reads %h after TABLE_CMD = 2 with a descriptor held, expected %h as written",
                       i, data, altered[32*i +: 32]));
    end
    // Written again: a TABLE_CMD = 2 that was served would have put the table word there
    for (int i = 0; i < 8; i++) apb_write(ADDR_TABLE_DATA + 12'(4 * i), altered[32*i +: 32]);
    apb_write(ADDR_TABLE_CMD, TABLE_WRITE, 1'b1);
    held_reads(8, second, "after the table commands");
    quiet = 1'b0;
    if (reached(LLR, base + 1, 1)) fail($sformatf("block %0d took new LLRs with RUN clear", second));

    // The held block decodes with the table loaded when it was taken
    apb_write(ADDR_CTRL, CTRL_RUN | CTRL_TABLE_OK);
    wait_done("held block after RUN is set again");
    for (int polls = 0; polls < 40; polls++) begin
      apb_read(ADDR_STATUS, data);
      if (data[1] === 1'b0) break;
    end
    if (data[1] !== 1'b0) fail("STATUS.BUSY stays set after the last status beat");
    apb_write(ADDR_CTRL, '0);
    expect_table_word(word);
  endtask

  // MAIN
  initial begin : clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin : apb_clock
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("table=%s", table_name));
    case (test)
      "playback":     case_name = "bg1_sizes,bg2_sizes,harq,lanes";
      "directed":     case_name = "directed,core_sizes";
      "backpressure": case_name = "harq";
      "reset_core", "reset_apb", "table", "stall": case_name = "small";
      default: case_name = test;
    endcase
    void'($value$plusargs("case=%s", case_name));
    rng_state = seed * 32'h9E37_79B9 + 32'h1;
    if (rng_state == 0) rng_state = 32'h1;

    #0.1;
    $display("run %s, case %s, table %s, seed %0d, clk period %0.4f ns", test, case_name, table_name, seed, period_ns);
    load_vectors();

    // Both resets from the start, released apart and off the clock edges
    #21.2 presetn = 1'b1;
    #0.9  rst_n = 1'b1;
    wait_apb_running();
    wait_core_running();

    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_CTRL, 32'h0, CTRL_RUN | CTRL_TABLE_OK);
    apb_expect(ADDR_TABLE_ADDR, 32'h0, 32'hFF);
    apb_expect(ADDR_STATUS, 32'h0, STATUS_RESET | STATUS_BUSY);
    expect_counters_clear();
    load_table();
    apb_write(ADDR_CTRL, CTRL_RUN | CTRL_TABLE_OK);

    case (test)
      "workload":                                    test_workload();
      "bg1_sizes", "bg2_sizes", "harq", "lanes",
      "playback", "lap_gap", "rates":               test_playback();
      "len_err":                                     test_len_err();
      "busy_held":                                   test_busy_held();
      "stop":                                        test_stop();
      "backpressure":                                test_backpressure();
      "reset_core":                                  test_reset_core();
      "reset_apb":                                   test_reset_apb();
      "table":                                       test_table();
      "stall":                                       test_stall();
      "directed":                                    test_directed();
      default: fatal($sformatf("unknown test %s", test));
    endcase
    final_checks();
    $display("run %s: %0d cycles of clk", test, cycle);
    finish_run();
  end

  // WATCHDOG
  initial begin : watchdog
    #(3_000_000.0);
    fatal("run time limit of 3 ms reached");
  end

endmodule
