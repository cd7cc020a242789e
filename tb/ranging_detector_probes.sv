package ranging_detector_probes;

  localparam int Gates = 5;
  localparam int Macros = 9;

  // gate order
  localparam int CorrelatorGate = 0;
  localparam int Engine0Gate = 1;
  localparam int Engine1Gate = 2;
  localparam int PassGate = 3;
  localparam int EstimatorGate = 4;

  // macro order: S0 to S3, P0 to P3, preamble memory
  localparam int SumBank = 0;
  localparam int ProfileBank = 4;
  localparam int Preamble = 8;

  int gates_found;
  int macros_found;
  logic gate_open [Gates];
  logic macro_read [Macros];
  logic [9:0] macro_read_address [Macros];
  logic macro_write [Macros];
  logic [9:0] macro_write_address [Macros];

  function automatic bit contains(input string path, input string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) return 1'b1;
    end
    return 1'b0;
  endfunction

  // instances are known by name, which a flattened netlist keeps as text
  function automatic int gate_index(input string path);
    if (contains(path, "correlator_gate")) return CorrelatorGate;
    if (contains(path, "engine0_gate")) return Engine0Gate;
    if (contains(path, "engine1_gate")) return Engine1Gate;
    if (contains(path, "pass_gate")) return PassGate;
    if (contains(path, "estimator_gate")) return EstimatorGate;
    return -1;
  endfunction

  function automatic int macro_index(input string path);
    for (int i = 0; i < 4; i++) begin
      if (contains(path, $sformatf("sum_bank%0d", i))) return SumBank + i;
      if (contains(path, $sformatf("prof_bank%0d", i))) return ProfileBank + i;
    end
    if (contains(path, "preamble")) return Preamble;
    return -1;
  endfunction

endpackage

module clock_gate_probe (
  input logic GATE,
  input logic SCE
);
  int index = -1;

  initial begin
    index = ranging_detector_probes::gate_index($sformatf("%m"));
    if (index >= 0) ranging_detector_probes::gates_found++;
  end

  always @(GATE, SCE, index) begin
    if (index >= 0) ranging_detector_probes::gate_open[index] = GATE | SCE;
  end
endmodule

module macro_probe #(
  parameter int AddressBits = 9
) (
  input logic                   csb0,
  input logic                   web0,
  input logic [AddressBits-1:0] addr0,
  input logic                   csb1,
  input logic [AddressBits-1:0] addr1
);
  int index = -1;

  initial begin
    index = ranging_detector_probes::macro_index($sformatf("%m"));
    if (index >= 0) ranging_detector_probes::macros_found++;
  end

  always @(csb0, web0, addr0, csb1, addr1, index) begin
    if (index >= 0) begin
      ranging_detector_probes::macro_write[index] = ~csb0 & ~web0;
      ranging_detector_probes::macro_write_address[index] = 10'(addr0);
      ranging_detector_probes::macro_read[index] = ~csb1;
      ranging_detector_probes::macro_read_address[index] = 10'(addr1);
    end
  end
endmodule

module ranging_detector_probe_check (
  input logic        clk,
  input logic        rst_n,
  input int          sync_edges,
  input int          cycle,
  input logic        dm_valid,
  input logic        dm_first,
  input logic        dm_half,
  input logic        dm_zone_start,
  input logic        dm_kind,
  input logic        mac_valid,
  input logic        mac_ready,
  input logic [63:0] mac_data
);
  import ranging_detector_probes::*;

  // unit timing at the macro pins, in clk cycles
  localparam int CorrelatorLead = 2;
  localparam int PreambleDelay = 4;
  localparam int AccumulateRead = 2;
  localparam int AccumulateLand = 5;
  localparam int EngineLead = 2;
  localparam int SumReads = 512;
  localparam int EngineReads = 5120;
  localparam int EngineWriteDelay = 6;
  localparam int EngineLast = EngineReads - 1 + EngineWriteDelay;
  localparam int PassLead = 2;
  localparam int PassDrain = 8;
  localparam int Handoff = 2;
  localparam int Lag = 2;
  localparam int Jobs = 16;

  typedef enum int {
    Idle,
    Noise,
    Gap,
    Search,
    Drain,
    Estimate
  } stage_t;

  bit started;
  int hold;
  bit failed;

  // observations
  bit open [Gates];
  bit read [Macros];
  bit write [Macros];
  bit history_open [Lag + 1][Gates];
  bit history_judged [Lag + 1];

  // subcarriers at the ports, by cycle
  bit presented_valid [8];
  int presented_cycle [8];
  bit presented_first [8];
  bit presented_half [8];
  bit presented_start [8];
  bit presented_kind [8];

  // correlator
  int correlator_last;
  bit zone_kind;
  bit symbol_half;
  bit [9:0] bin;
  int symbols [2];
  int recent_cycle [3];
  bit recent_half [3];
  bit [9:0] recent_bin [3];
  bit expect_read [8];
  int expect_read_bank [8];
  bit [9:0] expect_read_address [8];
  bit expect_write [8];
  int expect_write_bank [8];
  bit [9:0] expect_write_address [8];

  // transform engines
  int engine_start [2];

  // power pass and estimator
  bit profiles_ready;
  stage_t stage;
  int pass_start;
  int pass_end;
  bit pass_end_known;
  int estimator_end;
  bit estimator_end_known;
  bit estimator_seen;
  int run_length;
  int run_last;
  bit [9:0] run_bin;
  int triple_count;
  bit [9:0] triple_bin;

  // each back-end job, until its zone's last report is taken
  int job_head;
  int job_tail;
  int job_arrivals [Jobs];
  bit [9:0] job_bins [Jobs][8];
  int job_reports [Jobs];
  bit [15:0] job_delays [Jobs][8];
  bit job_done [Jobs];

  bit waiting;
  bit previous_valid;

  function automatic int slot(input int value);
    return ((value % 8) + 8) % 8;
  endfunction

  function automatic bit [9:0] delay_bin(input int bank, input bit [9:0] address);
    bit [9:0] element;
    bit [9:0] result;
    element = {address[8:0], bank[0] ^ (^address[8:0])};
    for (int i = 0; i < 10; i++) result[i] = element[9 - i];
    return result;
  endfunction

  task automatic fail(input string message);
    if (!failed) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failed = 1'b1;
    $finish;
  endtask

  task automatic clear();
    for (int i = 0; i <= Lag; i++) history_judged[i] = 1'b0;
    correlator_last = -100;
    zone_kind = 1'b0;
    symbol_half = 1'b0;
    bin = '0;
    symbols = '{0, 0};
    for (int i = 0; i < 3; i++) recent_cycle[i] = -100;
    for (int i = 0; i < 8; i++) begin
      expect_read[i] = 1'b0;
      expect_write[i] = 1'b0;
    end
    engine_start = '{-100000, -100000};
    profiles_ready = 1'b0;
    stage = Idle;
    pass_end_known = 1'b0;
    estimator_end_known = 1'b0;
    job_head = 0;
    job_tail = 0;
    waiting = 1'b0;
    previous_valid = 1'b0;
  endtask

  function automatic bit engine_busy(input int engine, input int at);
    return at >= engine_start[engine] - EngineLead && at <= engine_start[engine] + EngineLast;
  endfunction

  // subcarrier behind a preamble read
  task automatic take_subcarrier();
    int entry;
    bit [9:0] word;
    bit forwarded;
    bit needed;
    entry = slot(cycle - PreambleDelay);
    if (!presented_valid[entry] || presented_cycle[entry] != cycle - PreambleDelay) begin
      fail("the preamble memory is read with no subcarrier to strip");
      return;
    end
    if (presented_first[entry] && presented_start[entry]) begin
      zone_kind = presented_kind[entry];
      symbols = '{0, 0};
    end
    if (presented_first[entry]) begin
      bin = '0;
      symbol_half = presented_half[entry];
      if (symbols[symbol_half] < 31) symbols[symbol_half]++;
    end else begin
      bin = bin + 10'd1;
    end
    word = {zone_kind, bin[9:1]};
    if (macro_read_address[Preamble] !== word)
      fail($sformatf("the preamble memory reads word %0d for bin %0d of kind %0d, which needs word %0d",
                     macro_read_address[Preamble], bin, zone_kind, word));

    // a pending write to the same bin is forwarded, so its sum is not read
    forwarded = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (recent_cycle[i] >= cycle - PreambleDelay - 3 && recent_half[i] == symbol_half && recent_bin[i] == bin)
        forwarded = 1'b1;
    end
    needed = symbols[symbol_half] > 1 && !forwarded;
    expect_read[slot(cycle + AccumulateRead)] = needed;
    expect_read_bank[slot(cycle + AccumulateRead)] = 2 * symbol_half + (^bin);
    expect_read_address[slot(cycle + AccumulateRead)] = 10'(bin[9:1]);
    expect_write[slot(cycle + AccumulateLand)] = 1'b1;
    expect_write_bank[slot(cycle + AccumulateLand)] = 2 * symbol_half + (^bin);
    expect_write_address[slot(cycle + AccumulateLand)] = 10'(bin[9:1]);
    recent_cycle[2] = recent_cycle[1];
    recent_half[2] = recent_half[1];
    recent_bin[2] = recent_bin[1];
    recent_cycle[1] = recent_cycle[0];
    recent_half[1] = recent_half[0];
    recent_bin[1] = recent_bin[0];
    recent_cycle[0] = cycle - PreambleDelay;
    recent_half[0] = symbol_half;
    recent_bin[0] = bin;
    correlator_last = cycle;
  endtask

  // sum banks
  task automatic sum_ports();
    int now;
    now = slot(cycle);
    for (int bank = 0; bank < 4; bank++) begin
      int engine;
      bit expected;
      engine = bank / 2;
      expected = expect_read[now] && expect_read_bank[now] == bank;
      if (cycle >= engine_start[engine] && cycle < engine_start[engine] + SumReads) begin
        if (expected) fail($sformatf("an accumulate of sum bank %0d meets the first transform stage", bank));
      end else if (read[SumBank + bank] && !expected)
        fail($sformatf("sum bank %0d is read with no accumulate or first transform stage to use the data", bank));
      else if (!read[SumBank + bank] && expected)
        fail($sformatf("sum bank %0d misses the accumulate read of word %0d", bank, expect_read_address[now]));
      else if (expected && macro_read_address[SumBank + bank] !== expect_read_address[now])
        fail($sformatf("sum bank %0d reads word %0d for an accumulate of word %0d", bank,
                       macro_read_address[SumBank + bank], expect_read_address[now]));
      expected = expect_write[now] && expect_write_bank[now] == bank;
      if (write[SumBank + bank] != expected)
        fail($sformatf("sum bank %0d is %0s in a cycle where %0s", bank, write[SumBank + bank] ? "written" : "not written",
                       expected ? "an accumulate lands" : "none lands"));
      else if (expected && macro_write_address[SumBank + bank] !== expect_write_address[now])
        fail($sformatf("sum bank %0d writes word %0d for an accumulate of word %0d", bank,
                       macro_write_address[SumBank + bank], expect_write_address[now]));
    end
    expect_read[now] = 1'b0;
    expect_write[now] = 1'b0;
  endtask

  // engine accesses
  task automatic engine_ports(input int engine);
    int step;
    bit sums;
    bit profiles;
    bit writes;
    if (cycle > engine_start[engine] + EngineLast && read[SumBank + 2 * engine] && read[SumBank + 2 * engine + 1])
      engine_start[engine] = cycle;
    step = cycle - engine_start[engine];
    sums = read[SumBank + 2 * engine] && read[SumBank + 2 * engine + 1];
    profiles = read[ProfileBank + 2 * engine] || read[ProfileBank + 2 * engine + 1];
    writes = write[ProfileBank + 2 * engine] || write[ProfileBank + 2 * engine + 1];
    if (step == EngineLast) profiles_ready = 1'b1;
    if (step >= 0 && step <= EngineLast) begin
      if (step < SumReads && !sums)
        fail($sformatf("engine %0d does not read both sum banks at butterfly %0d of the first stage", engine, step));
      if (step >= SumReads && step < EngineReads
          && !(read[ProfileBank + 2 * engine] && read[ProfileBank + 2 * engine + 1]))
        fail($sformatf("engine %0d does not read both profile banks at butterfly %0d", engine, step));
      if ((step < SumReads || step >= EngineReads) && profiles)
        fail($sformatf("profile banks of engine %0d are read in step %0d of its transform, where no stage reads them",
                       engine, step));
      if (step >= EngineWriteDelay && !(write[ProfileBank + 2 * engine] && write[ProfileBank + 2 * engine + 1]))
        fail($sformatf("engine %0d does not write both profile banks at step %0d", engine, step));
      if (step < EngineWriteDelay && writes)
        fail($sformatf("engine %0d writes a profile bank before its first butterfly is done", engine));
    end else if (writes) begin
      fail($sformatf("profile bank of engine %0d is written with no transform running", engine));
    end
  endtask

  // back-end reads, one bin of both profiles each
  task automatic back_end_ports();
    bit any;
    bit reading;
    int bank;
    bit [9:0] delay;
    any = read[ProfileBank] || read[ProfileBank + 1] || read[ProfileBank + 2] || read[ProfileBank + 3];
    reading = 1'b0;
    bank = 0;
    if (any && !engine_busy(0, cycle) && !engine_busy(1, cycle)) begin
      if (read[ProfileBank] && read[ProfileBank + 2] && !read[ProfileBank + 1] && !read[ProfileBank + 3]) bank = 0;
      else if (read[ProfileBank + 1] && read[ProfileBank + 3] && !read[ProfileBank] && !read[ProfileBank + 2]) bank = 1;
      else begin
        fail($sformatf("profile banks read as %b, which is neither a transform stage nor one bin of both profiles",
                       {read[ProfileBank + 3], read[ProfileBank + 2], read[ProfileBank + 1], read[ProfileBank]}));
        return;
      end
      if (macro_read_address[ProfileBank + bank] !== macro_read_address[ProfileBank + 2 + bank]) begin
        fail("the two profiles are read at different words");
        return;
      end
      reading = 1'b1;
      delay = delay_bin(bank, macro_read_address[ProfileBank + bank]);
    end

    case (stage)
      Idle: begin
        if (reading && !profiles_ready) begin
          fail($sformatf("profile banks %0d and %0d are read with no power pass or estimator running", bank, bank + 2));
        end else if (reading) begin
          profiles_ready = 1'b0;
          stage = Noise;
          pass_start = cycle;
          pass_end_known = 1'b0;
          estimator_end_known = 1'b0;
          estimator_seen = 1'b0;
          run_length = 1;
          run_last = cycle;
          run_bin = delay;
          triple_count = 0;
          if (job_tail - job_head >= Jobs) fail("more than sixteen back-end jobs wait for their reports");
          job_arrivals[job_tail % Jobs] = 0;
          job_reports[job_tail % Jobs] = 0;
          job_done[job_tail % Jobs] = 1'b0;
          job_tail++;
        end
      end
      Noise, Search: begin
        if (reading) begin
          if (delay != run_bin + 10'd1)
            fail($sformatf("the power pass reads bin %0d after bin %0d", delay, run_bin));
          run_length++;
          run_last = cycle;
          run_bin = delay;
        end else if (stage == Noise) begin
          if (run_length > 256 || (run_length & (run_length - 1)) != 0)
            fail($sformatf("the noise window is read as %0d bins", run_length));
          stage = Gap;
        end else begin
          pass_end = run_last + PassDrain;
          pass_end_known = 1'b1;
          stage = Drain;
        end
      end
      Gap: begin
        // with no search window the pass ends without another read
        if (reading) begin
          stage = Search;
          run_length = 1;
          run_last = cycle;
          run_bin = delay;
        end else if (!open[PassGate]) begin
          pass_end = cycle - 1;
          pass_end_known = 1'b1;
          stage = Drain;
        end
      end
      Drain: begin
        if (reading) fail("a profile bank is read after the power pass's last bin and before the estimator starts");
        if (cycle == pass_end + Handoff) begin
          stage = Estimate;
          estimator_seen = open[EstimatorGate];
          if (!open[EstimatorGate]) fail("the estimator's clock gate does not open after the power pass");
        end
      end
      default: begin
        if (reading) begin
          if (estimator_end_known) fail("a profile bank is read after the estimator's last arrival");
          else if (triple_count == 0) triple_bin = delay;
          else if (delay != triple_bin + 10'(triple_count))
            fail($sformatf("the estimator reads bin %0d after bin %0d", delay, triple_bin + 10'(triple_count - 1)));
          triple_count++;
          if (triple_count == 3) begin
            if (job_arrivals[(job_tail - 1) % Jobs] == 8) fail("the estimator reads more than eight arrivals");
            else job_bins[(job_tail - 1) % Jobs][job_arrivals[(job_tail - 1) % Jobs]] = triple_bin + 10'd1;
            job_arrivals[(job_tail - 1) % Jobs]++;
            triple_count = 0;
          end
        end
        if (open[EstimatorGate]) estimator_seen = 1'b1;
        else if (estimator_seen && !estimator_end_known) begin
          estimator_end = cycle - 1;
          estimator_end_known = 1'b1;
          if (triple_count != 0) fail("the estimator stops in the middle of an arrival's three reads");
          job_done[(job_tail - 1) % Jobs] = 1'b1;
          stage = Idle;
        end
      end
    endcase
  endtask

  // report link
  // the estimator ends when its zone's last report is queued, so on an empty link its gate closes in the cycle
  // that report is offered
  task automatic report_link();
    bit offered;
    bit taken;
    int job;
    offered = mac_valid === 1'b1 && !waiting;
    taken = mac_valid === 1'b1 && mac_ready === 1'b1;
    if (offered && mac_data[63:62] != 2'd2 && mac_data[61]) begin
      if (job_head == job_tail) fail("a zone's last report is offered with no back-end job behind it");
      else if (!job_done[job_head % Jobs]) begin
        if (job_head == job_tail - 1 && stage == Estimate && open[EstimatorGate])
          fail("the estimator's clock gate is open while its zone's last report is offered");
        else fail("a zone's last report is offered before its estimator has run");
      end else if (!previous_valid && job_head == job_tail - 1 && estimator_end != cycle - 1)
        fail($sformatf("the estimator's clock gate closed in cycle %0d, and the last report reached an empty link in cycle %0d",
                       estimator_end, cycle));
    end
    if (taken && mac_data[63:62] != 2'd2 && job_head != job_tail) begin
      job = job_head % Jobs;
      if (mac_data[63:62] == 2'd0) begin
        if (job_reports[job] < 8) job_delays[job][job_reports[job]] = mac_data[46:31];
        job_reports[job]++;
      end
      if (mac_data[61]) begin
        if (job_reports[job] != job_arrivals[job])
          fail($sformatf("the estimator read the profiles for %0d arrivals of a zone that reports %0d",
                         job_arrivals[job], job_reports[job]));
        for (int i = 0; i < job_reports[job] && i < 8; i++) begin
          if (16'(job_delays[job][i] - {job_bins[job][i], 6'd0} + 16'd32) > 16'd64)
            fail($sformatf("the estimator read the profiles around bin %0d for an arrival reported at delay %0d",
                           job_bins[job][i], job_delays[job][i]));
        end
        job_head++;
      end
    end
    waiting = mac_valid === 1'b1 && mac_ready !== 1'b1;
    previous_valid = mac_valid === 1'b1;
  endtask

  // gates, judged two cycles late so that a unit's first access is known
  task automatic judge_gates();
    int at;
    bit expected [Gates];
    at = cycle - Lag;
    expected[CorrelatorGate] = correlator_last >= at - AccumulateLand && correlator_last <= at + CorrelatorLead;
    expected[Engine0Gate] = engine_busy(0, at);
    expected[Engine1Gate] = engine_busy(1, at);
    expected[PassGate] = stage != Idle && pass_start - PassLead <= at && (!pass_end_known || at <= pass_end);
    expected[EstimatorGate] = stage == Estimate && at >= pass_end + Handoff && (!estimator_end_known || at <= estimator_end)
                              || stage == Idle && estimator_end_known && at <= estimator_end && at >= pass_end + Handoff;
    for (int unit = 0; unit < Gates; unit++) begin
      if (history_open[Lag][unit] != expected[unit]) begin
        case (unit)
          CorrelatorGate: fail($sformatf("the correlator's clock gate is %0s in cycle %0d, where %0s",
                                         expected[unit] ? "closed" : "open", at,
                                         expected[unit] ? "a subcarrier is in its pipeline" : "no subcarrier is in its pipeline"));
          Engine0Gate, Engine1Gate: fail($sformatf("engine %0d's clock gate is %0s in cycle %0d, where %0s", unit - Engine0Gate,
                                                   expected[unit] ? "closed" : "open", at,
                                                   expected[unit] ? "its transform runs" : "no transform runs"));
          PassGate: fail($sformatf("the power pass's clock gate is %0s in cycle %0d, where %0s",
                                   expected[unit] ? "closed" : "open", at,
                                   expected[unit] ? "the pass runs" : "no pass runs"));
          default: fail($sformatf("the estimator's clock gate is %0s in cycle %0d, where %0s",
                                  expected[unit] ? "closed" : "open", at,
                                  expected[unit] ? "the estimator runs" : "the estimator is idle"));
        endcase
      end
    end
  endtask

  initial begin
    failed = 1'b0;
    started = 1'b0;
    hold = 0;
    for (int i = 0; i < 8; i++) presented_valid[i] = 1'b0;
    clear();
  end

  // sampled on the rising edge, before the design's registers move, where the inputs that the bench drove on
  // the falling edge are settled
  always @(posedge clk) begin
    int entry;
    if (!failed) begin
      entry = slot(cycle);
      presented_valid[entry] = dm_valid === 1'b1;
      presented_cycle[entry] = cycle;
      presented_first[entry] = dm_first === 1'b1;
      presented_half[entry] = dm_half === 1'b1;
      presented_start[entry] = dm_zone_start === 1'b1;
      presented_kind[entry] = dm_kind === 1'b1;

      // nothing is judged from a core reset until its synchronizer has released it
      if (rst_n !== 1'b1) begin
        hold = sync_edges + 1;
        clear();
      end else if (hold > 0) begin
        hold--;
      end

      if (rst_n === 1'b1 && hold == 0) begin
        if (!started) begin
          started = 1'b1;
          if (gates_found != Gates || macros_found != Macros)
            fail($sformatf("probes found %0d of %0d unit clock gates and %0d of %0d macros",
                           gates_found, Gates, macros_found, Macros));
        end
        for (int unit = 0; unit < Gates; unit++) begin
          if ($isunknown(gate_open[unit])) fail("a unit clock gate's enable is unknown");
          open[unit] = gate_open[unit] === 1'b1;
        end
        for (int macro = 0; macro < Macros; macro++) begin
          if ($isunknown({macro_read[macro], macro_write[macro]})) fail("a macro's select or write enable is unknown");
          read[macro] = macro_read[macro] === 1'b1;
          write[macro] = macro_write[macro] === 1'b1;
          if (read[macro] && $isunknown(macro_read_address[macro])) fail("a macro is read at an unknown address");
          if (write[macro] && macro != Preamble && $isunknown(macro_write_address[macro]))
            fail("a macro is written at an unknown address");
        end
        for (int macro = 0; macro < Preamble; macro++) begin
          if (read[macro] && write[macro] && macro_read_address[macro] === macro_write_address[macro])
            fail($sformatf("%0s bank %0d is read and written at word %0d in one cycle", macro < ProfileBank ? "sum" : "profile",
                           macro % 4, macro_read_address[macro]));
        end

        if (read[Preamble]) take_subcarrier();
        engine_ports(0);
        engine_ports(1);
        sum_ports();
        back_end_ports();
        report_link();

        for (int i = Lag; i > 0; i--) begin
          history_open[i] = history_open[i - 1];
          history_judged[i] = history_judged[i - 1];
        end
        history_open[0] = open;
        history_judged[0] = 1'b1;
        if (history_judged[Lag]) judge_gates();
      end
    end
  end
endmodule

bind sky130_fd_sc_hd__sdlclkp_4 clock_gate_probe u_gate_probe (
  .GATE(GATE),
  .SCE (SCE)
);

bind sky130_sram_2kbyte_1rw1r_32x512_8 macro_probe #(
  .AddressBits(9)
) u_macro_probe (
  .csb0 (csb0),
  .web0 (web0),
  .addr0(addr0),
  .csb1 (csb1),
  .addr1(addr1)
);

bind sky130_sram_1kbyte_1rw1r_8x1024_8 macro_probe #(
  .AddressBits(10)
) u_macro_probe (
  .csb0 (csb0),
  .web0 (web0),
  .addr0(addr0),
  .csb1 (csb1),
  .addr1(addr1)
);

bind ranging_detector_tb ranging_detector_probe_check u_probe_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .sync_edges   (sync_edges),
  .cycle        (cycle),
  .dm_valid     (dm_valid),
  .dm_first     (dm_first),
  .dm_half      (dm_half),
  .dm_zone_start(dm_zone_start),
  .dm_kind      (dm_kind),
  .mac_valid    (mac_valid),
  .mac_ready    (mac_ready),
  .mac_data     (mac_data)
);
