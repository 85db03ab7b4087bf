// Needlefish-NA reference model
package nf_ref_model_pkg;

  localparam int PORTS = 16;
  localparam int BANKS = 4;
  localparam int CORES = 8;
  localparam int ENTRIES = 512;
  localparam int NEURONS = 512;
  localparam int WALK_LIMIT = 512;
  localparam int COUNTERS = CORES * 2 * NEURONS;
  localparam int COUNTER_MAX = 32767;
  localparam int COUNTER_MIN = -32768;
  localparam int HISTORY = 16384;
  localparam logic [31:0] ID_VALUE = 32'h4E464E41;

  localparam logic [2:0] KIND_DESC = 3'b001;
  localparam logic [2:0] KIND_SCALE = 3'b010;
  localparam logic [2:0] KIND_STATUS = 3'b011;
  localparam logic [2:0] KIND_DATA = 3'b100;

  localparam int ERROR_MALFORMED = 8;
  localparam int ERROR_STRAY = 9;

  // word and descriptor builders
  function automatic logic [35:0] descriptor(int core, int base, int length, int weight,
                                             int next, bit last);
    logic [35:0] value;
    value[2:0] = core[2:0];
    value[11:3] = base[8:0];
    value[17:12] = length[5:0];
    value[25:18] = weight[7:0];
    value[34:26] = next[8:0];
    value[35] = last;
    return value;
  endfunction

  function automatic int axon_of(int bank, int entry);
    return entry * 4 + bank;
  endfunction

  function automatic logic [15:0] spike_word(int axon, bit parity, int spare = 0);
    return {1'b0, parity, spare[2:0], axon[10:0]};
  endfunction

  function automatic logic [15:0] desc_word(int bank, int entry, bit spare = 1'b0);
    return {1'b1, KIND_DESC, spare, bank[1:0], entry[8:0]};
  endfunction

  function automatic logic [15:0] data_word(logic [11:0] payload);
    return {1'b1, KIND_DATA, payload};
  endfunction

  function automatic logic [15:0] scale_word(int core, int value, bit spare = 1'b0);
    return {1'b1, KIND_SCALE, spare, core[2:0], value[7:0]};
  endfunction

  function automatic logic [15:0] status_word(int index, bit clear);
    return {1'b1, KIND_STATUS, clear, 8'd0, index[2:0]};
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int saturate(int value);
    return min2(COUNTER_MAX, max2(COUNTER_MIN, value));
  endfunction

  // Mixed signs on one counter land between these two orders. The upper
  // bound takes every negative increment first, the lower every positive one.
  function automatic int upper_bound(int start, int positive, int negative);
    return min2(COUNTER_MAX, saturate(start + negative) + positive);
  endfunction

  function automatic int lower_bound(int start, int positive, int negative);
    return max2(COUNTER_MIN, saturate(start + positive) + negative);
  endfunction

  typedef struct {
    int accepted;
    bit parity;
    bit certified;
    int operations;
  } spike_record_t;

  typedef struct {
    int spike;
    int increment;
  } pending_op_t;

  // A counter is either in bounds mode (closed segments give an interval, the
  // open segment collects certified increments) or in linear mode after a
  // drain that met operations in flight.
  typedef struct {
    int low;
    int high;
    int segment_pos;
    int segment_neg;
    bit linear;
    int base_low;
    int base_high;
    int summed;
    int returned;
    int pos_total;
    int neg_total;
  } counter_state_t;

  typedef struct {
    int index;
    bit clear;
    int accepted;
  } status_request_t;

  class nf_ref_model;

    int queue_entries;
    int mismatches;
    int drains_checked;
    int uncertain_drains;
    int responses_checked;
    bit mute_drains;
    int reset_stamp;

    logic [35:0] route [BANKS][ENTRIES];
    bit route_written [BANKS][ENTRIES];
    int scale [CORES];

    int data_left;
    int write_bank;
    int write_entry;
    logic [35:0] write_bits;

    spike_record_t spikes [$];
    int parity_spikes [2][$];
    int certify_next [2];

    counter_state_t counter [COUNTERS];
    pending_op_t uncertain [COUNTERS][$];

    longint spikes_total;
    longint ops_accepted;
    longint ops_certified;
    longint history_spikes [HISTORY];
    longint history_ops_certified [HISTORY];
    longint history_ops_accepted [HISTORY];
    logic [1:0] history_pending [HISTORY];
    logic history_half [HISTORY];

    logic [9:0] errors_must;
    logic [9:0] errors_may;
    logic [9:0] errors_unsettled;
    status_request_t status_requests [$];

    function new(int queue_entries);
      this.queue_entries = queue_entries;
      mismatches = 0;
      drains_checked = 0;
      uncertain_drains = 0;
      responses_checked = 0;
      mute_drains = 0;
      foreach (route_written[bank, entry]) route_written[bank][entry] = 0;
      reset(0);
    endfunction

    function void report(string text);
      mismatches++;
      $display("ERROR: model: %s", text);
    endfunction

    // block reset, routing kept
    function void reset(int stamp);
      for (int x = 0; x < COUNTERS; x++) clear_counter(x);
      spikes.delete();
      parity_spikes[0].delete();
      parity_spikes[1].delete();
      certify_next[0] = 0;
      certify_next[1] = 0;
      for (int core = 0; core < CORES; core++) scale[core] = 1;
      data_left = 0;
      spikes_total = 0;
      ops_accepted = 0;
      ops_certified = 0;
      errors_must = '0;
      errors_may = '0;
      errors_unsettled = '0;
      status_requests.delete();
      reset_stamp = stamp;
    endfunction

    function void clear_counter(int x);
      counter[x] = '{default: 0};
      uncertain[x].delete();
    endfunction

    function int counter_index(int core, int half, int neuron);
      return (core * 2 + half) * NEURONS + neuron;
    endfunction

    function int in_flight();
      return spikes.size() - certify_next[0] - certify_next[1];
    endfunction

    function void raise_error(int bit_index);
      errors_may[bit_index] = 1'b1;
      errors_unsettled[bit_index] = 1'b1;
    endfunction

    // called once at quiet, when every cause has had time to land
    function void settle();
      errors_must |= errors_unsettled;
      errors_unsettled = '0;
    endfunction

    // per-edge observation of drn_pending and drn_half
    function void observe(int stamp, logic [1:0] pending, logic half);
      history_pending[stamp % HISTORY] = pending;
      history_half[stamp % HISTORY] = half;
      for (int p = 0; p < 2; p++) begin
        if (pending[p] === 1'b0) begin
          while (certify_next[p] < parity_spikes[p].size()) begin
            int id;
            id = parity_spikes[p][certify_next[p]];
            if (spikes[id].accepted + 2 > stamp) break;
            spikes[id].certified = 1;
            ops_certified += spikes[id].operations;
            certify_next[p]++;
          end
        end
      end
    endfunction

    function void end_edge(int stamp);
      history_spikes[stamp % HISTORY] = spikes_total;
      history_ops_certified[stamp % HISTORY] = ops_certified;
      history_ops_accepted[stamp % HISTORY] = ops_accepted;
    endfunction

    // move certified increments out of the in-flight list
    function void fold(int x);
      while (uncertain[x].size() > 0 && spikes[uncertain[x][0].spike].certified) begin
        pending_op_t op;
        op = uncertain[x].pop_front();
        if (counter[x].linear) counter[x].summed += op.increment;
        else if (op.increment > 0) counter[x].segment_pos += op.increment;
        else counter[x].segment_neg += op.increment;
      end
    endfunction

    // both bounds rise with the start value, so the interval carries over
    function void close_segment(int x);
      int pos;
      int neg;
      pos = counter[x].segment_pos;
      neg = counter[x].segment_neg;
      if (pos == 0 && neg == 0) return;
      counter[x].low = lower_bound(counter[x].low, pos, neg);
      counter[x].high = upper_bound(counter[x].high, pos, neg);
      counter[x].segment_pos = 0;
      counter[x].segment_neg = 0;
    endfunction

    function void add_op(int x, int spike, int increment);
      pending_op_t op;
      if (increment == 0) return;
      fold(x);
      if (!counter[x].linear && uncertain[x].size() == 0) close_segment(x);
      op.spike = spike;
      op.increment = increment;
      uncertain[x].push_back(op);
      if (counter[x].linear) begin
        if (increment > 0) counter[x].pos_total += increment;
        else counter[x].neg_total += increment;
      end
    endfunction

    function string counter_name(int x);
      int core;
      int half;
      int neuron;
      core = x / (2 * NEURONS);
      half = (x / NEURONS) % 2;
      neuron = x % NEURONS;
      return $sformatf("unit %0d half %0d neuron %0d (word %0d)", core, half, neuron, neuron / 2);
    endfunction

    function void drain_counter(int stamp, int x, int value);
      int pos_flight;
      int neg_flight;
      int lower;
      int upper;
      fold(x);
      drains_checked++;
      if (mute_drains) begin
        clear_counter(x);
        return;
      end
      pos_flight = 0;
      neg_flight = 0;
      foreach (uncertain[x][k]) begin
        if (uncertain[x][k].increment > 0) pos_flight += uncertain[x][k].increment;
        else neg_flight += uncertain[x][k].increment;
      end

      if (!counter[x].linear) begin
        if (uncertain[x].size() == 0) begin
          close_segment(x);
          if (value < counter[x].low || value > counter[x].high)
            report($sformatf("drain at edge %0d, %s: got %0d, expected %0d to %0d",
                             stamp, counter_name(x), value, counter[x].low, counter[x].high));
          counter[x].low = 0;
          counter[x].high = 0;
          return;
        end
        if (counter[x].low + counter[x].segment_neg + neg_flight < COUNTER_MIN ||
            counter[x].high + counter[x].segment_pos + pos_flight > COUNTER_MAX)
          report($sformatf("drain at edge %0d, %s: saturation possible with operations in flight, not checkable",
                           stamp, counter_name(x)));
        counter[x].base_low = counter[x].low + counter[x].segment_pos + counter[x].segment_neg;
        counter[x].base_high = counter[x].high + counter[x].segment_pos + counter[x].segment_neg;
        counter[x].low = 0;
        counter[x].high = 0;
        counter[x].segment_pos = 0;
        counter[x].segment_neg = 0;
        counter[x].summed = 0;
        counter[x].returned = 0;
        counter[x].pos_total = pos_flight;
        counter[x].neg_total = neg_flight;
        counter[x].linear = 1;
      end else if (counter[x].pos_total > COUNTER_MAX || counter[x].neg_total < COUNTER_MIN) begin
        report($sformatf("drain at edge %0d, %s: saturation possible with operations in flight, not checkable",
                         stamp, counter_name(x)));
      end

      // linear mode: the drained values add up to what has landed
      lower = counter[x].base_low + counter[x].summed + neg_flight;
      upper = counter[x].base_high + counter[x].summed + pos_flight;
      if (counter[x].returned + value < lower || counter[x].returned + value > upper)
        report($sformatf("drain at edge %0d, %s: got %0d after %0d drained, expected a total of %0d to %0d",
                         stamp, counter_name(x), value, counter[x].returned, lower, upper));
      if (uncertain[x].size() == 0) begin
        counter[x] = '{default: 0};
      end else begin
        uncertain_drains++;
        counter[x].returned += value;
      end
    endfunction

    function void drain(int stamp, int unit, int address, int half, logic [31:0] data);
      for (int k = 0; k < 2; k++) begin
        int value;
        value = int'(signed'(data[16*k +: 16]));
        drain_counter(stamp, counter_index(unit, half, address * 2 + k), value);
      end
    endfunction

    // expansion of one descriptor, returns its operation count
    function int expand(int id, int bank, logic [35:0] desc, bit parity);
      int core;
      int base;
      int last_neuron;
      int weight;
      int increment;
      core = desc[2:0];
      base = desc[11:3];
      last_neuron = base + desc[17:12];
      weight = int'(signed'(desc[25:18]));
      if (last_neuron > NEURONS - 1) begin
        last_neuron = NEURONS - 1;
        raise_error(4 + bank);
      end
      increment = weight * scale[core];
      for (int neuron = base; neuron <= last_neuron; neuron++)
        add_op(counter_index(core, parity, neuron), id, increment);
      return (last_neuron >> 1) - (base >> 1) + 1;
    endfunction

    function void spike(int stamp, logic [15:0] word);
      spike_record_t record;
      int id;
      int bank;
      int entry;
      int operations;
      bit parity;
      parity = word[14];
      bank = word[1:0];
      entry = word[10:2];
      id = spikes.size();
      record.accepted = stamp;
      record.parity = parity;
      record.certified = 0;
      record.operations = 0;
      spikes.push_back(record);
      parity_spikes[parity].push_back(id);
      spikes_total++;

      // chain walk
      operations = 0;
      for (int count = 1; ; count++) begin
        logic [35:0] desc;
        if (!route_written[bank][entry]) begin
          report($sformatf("spike %04h at edge %0d reaches unwritten entry %0d of bank %0d",
                           word, stamp, entry, bank));
          break;
        end
        desc = route[bank][entry];
        operations += expand(id, bank, desc, parity);
        if (desc[35]) break;
        if (count == WALK_LIMIT) begin
          raise_error(bank);
          break;
        end
        entry = desc[34:26];
      end
      spikes[id].operations = operations;
      ops_accepted += operations;
    endfunction

    function void malformed();
      raise_error(ERROR_MALFORMED);
    endfunction

    // configuration word taken on port 0
    function void config_word(int stamp, logic [15:0] word);
      status_request_t request;
      case (word[14:12])
        KIND_DESC: begin
          if (data_left != 0) malformed();
          data_left = 3;
          write_bank = word[10:9];
          write_entry = word[8:0];
          write_bits = '0;
        end
        KIND_SCALE: begin
          if (data_left != 0) malformed();
          data_left = 0;
          scale[word[10:8]] = word[7:0];
        end
        KIND_STATUS: begin
          if (data_left != 0) malformed();
          data_left = 0;
          request.index = word[2:0];
          request.clear = word[11];
          request.accepted = stamp;
          status_requests.push_back(request);
        end
        KIND_DATA: begin
          if (data_left == 0) begin
            malformed();
          end else begin
            write_bits[12*(3-data_left) +: 12] = word[11:0];
            data_left--;
            if (data_left == 0) begin
              route[write_bank][write_entry] = write_bits;
              route_written[write_bank][write_entry] = 1;
            end
          end
        end
        default: malformed();
      endcase
    endfunction

    function void stray_config(int stamp, int port, logic [15:0] word);
      raise_error(ERROR_STRAY);
    endfunction

    function void accept(int stamp, int port, logic [15:0] word);
      if (!word[15]) spike(stamp, word);
      else if (port == 0) config_word(stamp, word);
      else stray_config(stamp, port, word);
    endfunction

    function longint history_total(int which, int stamp);
      if (stamp < reset_stamp) return 0;
      case (which)
        0: return history_spikes[stamp % HISTORY];
        1: return history_ops_certified[stamp % HISTORY];
        default: return history_ops_accepted[stamp % HISTORY];
      endcase
    endfunction

    function void status_response(int stamp, logic [31:0] data);
      status_request_t request;
      longint lower;
      longint upper;
      bit found;
      if (status_requests.size() == 0) begin
        report($sformatf("response %08h at edge %0d with no STATUS word waiting", data, stamp));
        return;
      end
      request = status_requests.pop_front();
      responses_checked++;
      if (stamp - request.accepted > HISTORY - 16) begin
        report($sformatf("response at edge %0d to a STATUS word of edge %0d is too late to check",
                         stamp, request.accepted));
        return;
      end
      case (request.index)
        0: if (data !== ID_VALUE)
             report($sformatf("ID read at edge %0d gave %08h", request.accepted, data));
        1: begin
          if (data[31:10] !== '0 || (data[9:0] & ~errors_may) != 0 ||
              (data[9:0] & errors_must) != errors_must)
            report($sformatf("ERRORS read at edge %0d gave %03h, expected all of %03h and at most %03h",
                             request.accepted, data, errors_must, errors_may));
          if (request.clear) begin
            errors_must &= ~data[9:0];
            errors_may = (errors_may & ~data[9:0]) | errors_unsettled;
          end
        end
        2: begin
          lower = history_total(0, request.accepted - 3);
          upper = spikes_total;
          if (data < lower || data > upper)
            report($sformatf("SPIKES read at edge %0d gave %0d, expected %0d to %0d",
                             request.accepted, data, lower, upper));
        end
        3: begin
          lower = history_total(1, request.accepted - 1);
          upper = ops_accepted;
          if (data < lower || data > upper)
            report($sformatf("OPERATIONS read at edge %0d gave %0d, expected %0d to %0d",
                             request.accepted, data, lower, upper));
        end
        4: begin
          if (data[31:16] !== '0 || data[7:3] !== '0 || data[15:8] !== queue_entries[7:0])
            report($sformatf("STATE read at edge %0d gave %08h, expected QUEUE_ENTRIES %0d",
                             request.accepted, data, queue_entries));
          found = 0;
          for (int t = max2(request.accepted - 2, reset_stamp); t <= stamp; t++)
            if (history_pending[t % HISTORY] === data[1:0]) found = 1;
          if (!found)
            report($sformatf("STATE read at edge %0d gave drn_pending %b, never seen on the port then",
                             request.accepted, data[1:0]));
          found = 0;
          for (int t = max2(request.accepted - 2, reset_stamp); t <= stamp; t++)
            if (history_half[t % HISTORY] === data[2]) found = 1;
          if (!found)
            report($sformatf("STATE read at edge %0d gave drn_half %b, not driven then",
                             request.accepted, data[2]));
        end
        default: if (data !== '0)
          report($sformatf("reserved register %0d read at edge %0d gave %08h",
                           request.index, request.accepted, data));
      endcase
    endfunction

    // walk a chain without side effects, for planning tests
    function int chain_operations(int axon);
      int bank;
      int entry;
      int operations;
      bank = axon % 4;
      entry = axon / 4;
      operations = 0;
      for (int count = 1; count <= WALK_LIMIT; count++) begin
        logic [35:0] desc;
        int last_neuron;
        desc = route[bank][entry];
        last_neuron = min2(NEURONS - 1, int'(desc[11:3]) + int'(desc[17:12]));
        operations += (last_neuron >> 1) - (int'(desc[11:3]) >> 1) + 1;
        if (desc[35]) break;
        entry = desc[34:26];
      end
      return operations;
    endfunction

  endclass

endpackage
