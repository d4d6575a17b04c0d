// Unit testbench of the array decoders, built once for each decoder form
#include <verilated.h>

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include DECODER_HEADER

namespace {

constexpr int kOk = 0x00;
constexpr int kBadCode = 0x04;
constexpr int kOverrun = 0x05;
constexpr int kLeftover = 0x06;
constexpr uint64_t kTimeout = 200000;
constexpr int kChunkBuildLimit = 700;

// The decoders' done levels still show the previous array for a short while
// after a start, as the lane control allows, so they are read from this
// cycle after the start on.
constexpr uint64_t kStartSettle = 4;

using Lengths = std::array<uint8_t, 256>;

// Reference: canonical code as the format defines it
struct Code {
  uint32_t limit[12]{};
  uint32_t first_rank[12]{};
  uint8_t symbols[256]{};
  uint16_t codeword[256]{};
  bool error = false;
};

Code build_code(const Lengths &lengths) {
  Code code;
  uint32_t count[16]{};
  for (uint8_t length : lengths) count[length]++;
  for (int length = 12; length < 16; length++)
    if (count[length]) code.error = true;
  uint32_t rank = 0;
  for (int length = 1; length <= 11; length++) {
    code.first_rank[length] = rank;
    code.limit[length] = code.limit[length - 1] + (count[length] << (11 - length));
    for (int symbol = 0; symbol < 256; symbol++)
      if (lengths[symbol] == length) code.symbols[rank++] = uint8_t(symbol);
  }
  if (code.limit[11] > 2048) code.error = true;
  uint32_t next[12];
  for (int length = 1; length <= 11; length++) next[length] = code.limit[length - 1] >> (11 - length);
  for (int symbol = 0; symbol < 256; symbol++)
    if (lengths[symbol] >= 1 && lengths[symbol] <= 11) code.codeword[symbol] = uint16_t(next[lengths[symbol]]++);
  return code;
}

struct StreamResult {
  int status = kOk;
  std::vector<uint8_t> symbols;
};

StreamResult reference_stream(const Code &code, bool huffman, const std::vector<uint8_t> &bytes, size_t count) {
  StreamResult result;
  const uint64_t total = uint64_t(bytes.size()) * 8;
  uint64_t position = 0;
  auto bit = [&](uint64_t at) { return at < total ? (bytes[at >> 3] >> (7 - (at & 7))) & 1u : 0u; };
  for (size_t k = 0; k < count; k++) {
    if (!huffman) {
      if (position + 8 > total) {
        result.status = kOverrun;
        return result;
      }
      result.symbols.push_back(bytes[position >> 3]);
      position += 8;
      continue;
    }
    uint32_t window = 0;
    for (int i = 0; i < 11; i++) window = (window << 1) | bit(position + i);
    if (window >= code.limit[11]) {
      result.status = kBadCode;
      return result;
    }
    int length = 1;
    while (window >= code.limit[length]) length++;
    if (position + length > total) {
      result.status = kOverrun;
      return result;
    }
    uint32_t rank = code.first_rank[length] + ((window - code.limit[length - 1]) >> (11 - length));
    result.symbols.push_back(code.symbols[rank]);
    position += length;
  }
  if (total - position >= 8) result.status = kLeftover;
  return result;
}

// Encoder for the test arrays
struct BitWriter {
  std::vector<uint8_t> bytes;
  uint64_t bits = 0;
  void put(uint32_t value, int length) {
    for (int i = length - 1; i >= 0; i--) {
      if ((bits & 7) == 0) bytes.push_back(0);
      if ((value >> i) & 1) bytes.back() |= uint8_t(0x80 >> (bits & 7));
      bits++;
    }
  }
};

// One array as its decoder sees it. Only a Huffman literal array uses stream 1.
struct Array {
  bool huffman = true;
  Lengths lengths{};
  size_t count = 0;
  std::vector<uint8_t> stream[2];
};

Array encode(bool huffman, const Lengths &lengths, const std::vector<uint8_t> &symbols, bool split,
             size_t bad_at = SIZE_MAX) {
  Array array;
  array.huffman = huffman;
  array.lengths = lengths;
  array.count = symbols.size();
  if (!huffman) {
    array.stream[0] = symbols;
    return array;
  }
  Code code = build_code(lengths);
  BitWriter writer[2];
  for (size_t k = 0; k < symbols.size(); k++) {
    BitWriter &out = writer[split ? k & 1 : 0];
    // an unassigned codeword in place of symbol bad_at
    if (k == bad_at && code.limit[11] < 2048) {
      out.put(code.limit[11] + (2047 - code.limit[11]) / 2, 11);
      continue;
    }
    out.put(code.codeword[symbols[k]], lengths[symbols[k]]);
  }
  array.stream[0] = writer[0].bytes;
  array.stream[1] = writer[1].bytes;
  return array;
}

Lengths random_lengths(std::mt19937 &random, int used, bool complete) {
  Lengths lengths{};
  std::vector<int> order(256);
  for (int i = 0; i < 256; i++) order[i] = i;
  std::shuffle(order.begin(), order.end(), random);
  auto kraft = [&] {
    uint32_t sum = 0;
    for (uint8_t l : lengths)
      if (l) sum += 1u << (11 - l);
    return sum;
  };
  for (int i = 0; i < used; i++) lengths[order[i]] = uint8_t(1 + random() % 11);
  while (kraft() > 2048) {
    int symbol = order[random() % used];
    if (lengths[symbol] < 11) lengths[symbol]++;
  }
  if (complete)
    for (int tries = 0; tries < 20000 && kraft() < 2048; tries++) {
      int symbol = order[random() % used];
      if (lengths[symbol] > 1 && kraft() + (1u << (11 - lengths[symbol])) <= 2048) lengths[symbol]--;
    }
  return lengths;
}

// A code that leaves codewords unassigned
Lengths incomplete_lengths(std::mt19937 &random, int used) {
  Lengths lengths = random_lengths(random, used, false);
  uint32_t sum = 0;
  for (uint8_t l : lengths)
    if (l) sum += 1u << (11 - l);
  for (auto &l : lengths)
    if (sum == 2048 && l && l < 11) {
      sum -= 1u << (11 - l - 1);
      l++;
    }
  return lengths;
}

std::vector<uint8_t> random_symbols(std::mt19937 &random, const Lengths &lengths, size_t count) {
  std::vector<uint8_t> used;
  for (int s = 0; s < 256; s++)
    if (lengths[s]) used.push_back(uint8_t(s));
  std::vector<uint8_t> symbols(count);
  for (auto &symbol : symbols) symbol = used[random() % used.size()];
  return symbols;
}

std::vector<uint8_t> random_bytes(std::mt19937 &random, size_t count) {
  std::vector<uint8_t> bytes(count);
  for (auto &byte : bytes) byte = uint8_t(random());
  return bytes;
}

// Ports of one decoder form, as the unit ports table names them
struct TablePorts {
  const char *name;
  CData *build_start;
  CData *build_huffman;
  CData *build_lengths_valid;
  CData *build_done;
  CData *build_error;
  SData *count;
};

struct StreamPorts {
  const char *name;
  IData *bits;
  CData *granule_valid;
  CData *granule_ready;
  SData *granule;
  CData *done;
  CData *status;
};

struct OutputPorts {
  const char *name;
  CData *valid;
  CData *ready;
  CData *two;
  std::function<uint32_t()> data;
};

// Array a of a decoder feeds stream a and output a, except that the literal
// decoder's one array feeds streams 0 and 1 and a single output.
struct Form {
  const char *name;
  bool split;
  std::vector<TablePorts> tables;
  std::vector<StreamPorts> streams;
  std::vector<OutputPorts> outputs;
  std::vector<int> chunk_offset;  // first length transfer in a chunk, literal array at 0
  double huffman_rate;            // symbols a cycle of one array, ready always high
};

Form bind(DECODER_CLASS &t) {
  Form form;
#if DECODER_FORM == 0
  form.name = "literal";
  form.split = true;
  form.tables = {{"literal", &t.build_start, &t.build_huffman, &t.build_lengths_valid, &t.build_done,
                  &t.build_error, &t.symbol_count}};
  form.streams = {{"stream0", &t.stream0_bits, &t.stream0_granule_valid, &t.stream0_granule_ready,
                   &t.stream0_granule, &t.stream0_done, &t.stream0_status},
                  {"stream1", &t.stream1_bits, &t.stream1_granule_valid, &t.stream1_granule_ready,
                   &t.stream1_granule, &t.stream1_done, &t.stream1_status}};
  form.outputs = {{"symbol", &t.symbol_valid, &t.symbol_ready, &t.symbol_two, [&t] { return uint32_t(t.symbol_data); }}};
  form.chunk_offset = {0};
  form.huffman_rate = 1.8;
#elif DECODER_FORM == 1
  form.name = "offset";
  form.split = false;
  form.tables = {{"offset", &t.build_start, &t.build_huffman, &t.build_lengths_valid, &t.build_done,
                  &t.build_error, &t.symbol_count}};
  form.streams = {{"stream", &t.stream_bits, &t.stream_granule_valid, &t.stream_granule_ready, &t.stream_granule,
                   &t.stream_done, &t.stream_status}};
  form.outputs = {{"symbol", &t.symbol_valid, &t.symbol_ready, nullptr, [&t] { return uint32_t(t.symbol_data); }}};
  form.chunk_offset = {64};
  form.huffman_rate = 0.95;
#else
  form.name = "token_length";
  form.split = false;
  form.tables = {{"token", &t.token_build_start, &t.token_build_huffman, &t.token_build_lengths_valid,
                  &t.token_build_done, &t.token_build_error, &t.token_count},
                 {"length", &t.length_build_start, &t.length_build_huffman, &t.length_build_lengths_valid,
                  &t.length_build_done, &t.length_build_error, &t.length_count}};
  form.streams = {{"token", &t.token_bits, &t.token_granule_valid, &t.token_granule_ready, &t.token_granule,
                   &t.token_done, &t.token_status},
                  {"length", &t.length_bits, &t.length_granule_valid, &t.length_granule_ready, &t.length_granule,
                   &t.length_done, &t.length_status}};
  form.outputs = {{"token", &t.token_valid, &t.token_ready, nullptr, [&t] { return uint32_t(t.token_data); }},
                  {"length", &t.length_valid, &t.length_ready, nullptr, [&t] { return uint32_t(t.length_data); }}};
  form.chunk_offset = {32, 96};
  // one loop takes the two streams in turn
  form.huffman_rate = 0.45;
#endif
  return form;
}

using Case = std::vector<Array>;

// How one decode is driven
struct Drive {
  int stall_percent = 0;
  int gap_percent = 0;
  int64_t discard_at = -1;        // cycle after the start, 0 for the whole array
  bool discard_pulse = false;     // discard high for one cycle only
  bool ready_off_after_discard = false;
  bool ready_off_after_error = false;
  int held_output = -1;           // ready low on this output throughout
  int late_output = -1;           // ready low on this output until every other output is complete
};

struct Outcome {
  std::vector<int> status;
  std::vector<std::vector<uint8_t>> symbols;
  bool timed_out = false;
  bool two_seen = false;
  uint64_t cycles = 0;
};

class Bench {
 public:
  Bench() : top_(new DECODER_CLASS), form_(bind(*top_)) {
    top_->rst = 1;
    for (int i = 0; i < 4; i++) tick();
    top_->rst = 0;
    tick();
  }

  ~Bench() { top_->final(); }

  const Form &form() const { return form_; }
  DECODER_CLASS &top() { return *top_; }

  int checks = 0;
  std::set<std::string> failed;
  std::vector<std::array<int, 8>> status_seen;
  std::mt19937 random{1};
  int build_gap_percent = 0;

  void fail(const std::string &test, const std::string &what) {
    if (!failed.count(test) && failed.size() < 200)
      std::printf("FAIL %s %s: %s\n", form_.name, test.c_str(), what.c_str());
    failed.insert(test);
  }

  // One clock. Inputs set before the call are sampled at its rising edge.
  void tick() {
    top_->clk = 0;
    top_->eval();
    top_->clk = 1;
    top_->eval();
  }

  // Symbols each stream of array a holds
  std::vector<size_t> stream_counts(const Array &array) const {
    if (!form_.split) return {array.count};
    if (!array.huffman) return {array.count, 0};
    return {(array.count + 1) / 2, array.count / 2};
  }

  std::vector<int> streams_of(size_t table) const {
    if (form_.split) return {0, 1};
    return {int(table)};
  }

  // Lengths of table a in header order, four bytes a transfer
  static uint32_t length_word(const Lengths &lengths, int word) {
    uint32_t value = 0;
    for (int i = 0; i < 4; i++) {
      int symbol = 8 * word + 2 * i;
      value |= uint32_t((lengths[symbol] & 15) | ((lengths[symbol + 1] & 15) << 4)) << (8 * i);
    }
    return value;
  }

  // Pulses build_start to every table, then sends each Huffman table's 32
  // transfers from its own cycle on (offsets after the start pulse; a table
  // later in the list waits for the one before). Returns, per table, the
  // cycles from its first transfer to build_done, or -1.
  std::vector<int> build(const Case &arrays, const std::string &test, std::vector<bool> &error,
                         const std::vector<int> &offsets = {}) {
    size_t tables = form_.tables.size();
    std::vector<int> cycles(tables, -1);
    std::vector<int64_t> first(tables, -1);
    std::vector<int> sent(tables, 0);
    std::vector<int64_t> start_at(tables, 0);
    error.assign(tables, false);
    for (size_t a = 0; a < tables; a++) {
      *form_.tables[a].build_start = 1;
      *form_.tables[a].build_huffman = arrays[a].huffman;
      start_at[a] = offsets.empty() ? 0 : offsets[a];
    }
    tick();
    for (size_t a = 0; a < tables; a++) *form_.tables[a].build_start = 0;
    top_->clk = 0;
    top_->eval();
    for (size_t a = 0; a < tables; a++)
      if (!arrays[a].huffman && !*form_.tables[a].build_done)
        fail(test, std::string(form_.tables[a].name) + " raw table not complete one cycle after build_start");

    int64_t cycle = 0;
    bool pending = true;
    while (pending) {
      // one transfer a cycle at most, the tables in order
      int sending = -1;
      for (size_t a = 0; a < tables && sending < 0; a++) {
        if (!arrays[a].huffman || sent[a] == 32) continue;
        if (a > 0 && arrays[a - 1].huffman && sent[a - 1] < 32) break;
        if (cycle < start_at[a]) break;
        if (sent[a] > 0 && build_gap_percent && int(random() % 100) < build_gap_percent) break;
        sending = int(a);
      }
      for (size_t a = 0; a < tables; a++) *form_.tables[a].build_lengths_valid = int(a) == sending;
      if (sending >= 0) {
        top_->build_lengths = length_word(arrays[sending].lengths, sent[sending]);
        if (first[sending] < 0) first[sending] = cycle;
        sent[sending]++;
      } else {
        top_->build_lengths = uint32_t(random());
      }
      tick();
      cycle++;
      top_->clk = 0;
      top_->eval();
      pending = false;
      for (size_t a = 0; a < tables; a++) {
        bool all_sent = !arrays[a].huffman || sent[a] == 32;
        if (cycles[a] < 0 && all_sent && *form_.tables[a].build_done) {
          cycles[a] = arrays[a].huffman ? int(cycle - first[a]) : 0;
          error[a] = *form_.tables[a].build_error;
        }
        if (cycles[a] < 0) pending = true;
      }
      if (cycle > 20000) {
        fail(test, "build never finished");
        break;
      }
    }
    for (size_t a = 0; a < tables; a++) *form_.tables[a].build_lengths_valid = 0;
    return cycles;
  }

  void swap(const std::string &test) {
    top_->swap = 1;
    tick();
    top_->swap = 0;
    top_->clk = 0;
    top_->eval();
    for (const auto &table : form_.tables)
      if (*table.build_done) fail(test, std::string(table.name) + " build_done still high after swap");
  }

  // Decodes the active tables' arrays. background runs once a cycle before
  // the rising edge, for builds into the shadow bank.
  Outcome decode(const Case &arrays, const Drive &drive, const std::string &test,
                 const std::function<void()> &background = {}) {
    size_t streams = form_.streams.size();
    size_t outputs = form_.outputs.size();
    Outcome outcome;
    outcome.status.assign(streams, -1);
    outcome.symbols.assign(outputs, {});
    std::vector<const std::vector<uint8_t> *> bytes(streams);
    for (size_t a = 0; a < form_.tables.size(); a++) {
      auto list = streams_of(a);
      for (size_t k = 0; k < list.size(); k++) bytes[list[k]] = &arrays[a].stream[k];
    }
    std::vector<size_t> next_granule(streams, 0);
    std::vector<bool> stream_done(streams, false);
    std::vector<int> done_status(streams, -1);
    std::vector<size_t> expected_total(outputs, 0);
    if (form_.split) {
      expected_total[0] = arrays[0].count;
    } else {
      for (size_t a = 0; a < outputs; a++) expected_total[a] = arrays[a].count;
    }

    for (size_t a = 0; a < form_.tables.size(); a++) *form_.tables[a].count = SData(arrays[a].count);
    for (size_t s = 0; s < streams; s++) *form_.streams[s].bits = IData(bytes[s]->size() * 8);
    top_->start = 1;
    top_->discard = drive.discard_at == 0;
    tick();
    top_->start = 0;

    bool done_seen = false;
    int64_t discard_cycle = drive.discard_at;
    int64_t error_cycle = -1;
    uint64_t cycle = 1;
    uint64_t done_cycle = 0;
    while (true) {
      bool discarding = discard_cycle >= 0 && int64_t(cycle) >= discard_cycle;
      top_->discard = discard_cycle >= 0 && (drive.discard_pulse ? int64_t(cycle) == discard_cycle : discarding);
      for (size_t s = 0; s < streams; s++) {
        bool offer = drive.gap_percent == 0 || int(random() % 100) >= drive.gap_percent;
        *form_.streams[s].granule_valid = offer;
        *form_.streams[s].granule = granule_of(*bytes[s], next_granule[s]);
      }
      for (size_t o = 0; o < outputs; o++) {
        bool ready = drive.stall_percent == 0 || int(random() % 100) >= drive.stall_percent;
        if (int(o) == drive.held_output) ready = false;
        if (int(o) == drive.late_output)
          for (size_t other = 0; other < outputs; other++)
            if (other != o && outcome.symbols[other].size() < expected_total[other]) ready = false;
        if (drive.ready_off_after_discard && discarding) ready = false;
        if (drive.ready_off_after_error && error_cycle >= 0) ready = false;
        *form_.outputs[o].ready = ready;
      }
      top_->clk = 0;
      top_->eval();
      check_ready_registered(test);

      // levels after the start has settled
      if (cycle >= kStartSettle) {
        for (size_t s = 0; s < streams; s++) {
          const auto &port = form_.streams[s];
          if (stream_done[s]) {
            if (!*port.done) fail(test, std::string(port.name) + "_done fell before the next start");
            if (*port.status != done_status[s]) fail(test, std::string(port.name) + "_status changed while done");
          } else if (*port.done) {
            stream_done[s] = true;
            done_status[s] = *port.status;
            if (done_status[s] != kOk && error_cycle < 0) error_cycle = int64_t(cycle);
          }
        }
        if (done_seen && !top_->done) fail(test, "done fell before the next start");
        if (top_->done && !done_seen) {
          done_seen = true;
          done_cycle = cycle;
          for (size_t s = 0; s < streams; s++)
            if (!*form_.streams[s].done) fail(test, std::string(form_.streams[s].name) + "_done low with done");
        }
      }

      // output transfers
      for (size_t o = 0; o < outputs; o++) {
        const auto &port = form_.outputs[o];
        if (done_seen && *port.valid) fail(test, std::string(port.name) + "_valid high after done");
        if (!*port.valid || !*port.ready) continue;
        uint32_t data = port.data();
        outcome.symbols[o].push_back(uint8_t(data));
        if (port.two && *port.two) {
          outcome.symbols[o].push_back(uint8_t(data >> 8));
          outcome.two_seen = true;
        }
        // a transfer in the first cycle of discard is allowed
        if (discard_cycle >= 0 && int64_t(cycle) > discard_cycle)
          fail(test, std::string(port.name) + " delivered while discarding");
      }

      std::vector<bool> taken(streams);
      for (size_t s = 0; s < streams; s++)
        taken[s] = *form_.streams[s].granule_valid && *form_.streams[s].granule_ready;
      if (background) {
        background();
        top_->clk = 0;
        top_->eval();
      }
      top_->clk = 1;
      top_->eval();
      for (size_t s = 0; s < streams; s++)
        if (taken[s]) next_granule[s]++;

      if (done_seen && cycle >= done_cycle + 8) break;
      if (++cycle > kTimeout) {
        outcome.timed_out = true;
        break;
      }
    }
    for (size_t s = 0; s < streams; s++) {
      *form_.streams[s].granule_valid = 0;
      outcome.status[s] = done_status[s];
    }
    for (size_t o = 0; o < outputs; o++) *form_.outputs[o].ready = 0;
    top_->discard = 0;
    outcome.cycles = done_cycle;
    tick();
    return outcome;
  }

  // Compares one decode with the reference
  void check(const std::string &test, const Case &arrays, const Outcome &outcome, bool discard) {
    if (outcome.status.empty()) return;
    checks++;
    size_t streams = form_.streams.size();
    if (status_seen.empty()) status_seen.assign(streams, {});
    std::vector<StreamResult> expected(streams);
    bool clean = !discard;
    for (size_t a = 0; a < form_.tables.size(); a++) {
      Code code = build_code(arrays[a].lengths);
      auto list = streams_of(a);
      auto counts = stream_counts(arrays[a]);
      for (size_t k = 0; k < list.size(); k++) {
        expected[list[k]] = reference_stream(code, arrays[a].huffman, arrays[a].stream[k], counts[k]);
        status_seen[list[k]][expected[list[k]].status & 7]++;
        if (expected[list[k]].status != kOk) clean = false;
      }
    }
    if (outcome.timed_out) {
      fail(test, "no done within the timeout");
      return;
    }
    for (size_t s = 0; s < streams; s++)
      if (outcome.status[s] != expected[s].status) {
        char text[128];
        std::snprintf(text, sizeof text, "%s status 0x%02x, expected 0x%02x", form_.streams[s].name, outcome.status[s],
                      expected[s].status);
        fail(test, text);
      }

    // each output in order, known up to the first missing symbol
    for (size_t o = 0; o < form_.outputs.size(); o++) {
      std::vector<uint8_t> order;
      if (form_.split) {
        for (size_t k = 0; k < arrays[0].count; k++) {
          size_t s = arrays[0].huffman ? k & 1 : 0;
          size_t index = arrays[0].huffman ? k / 2 : k;
          if (index >= expected[s].symbols.size()) break;
          order.push_back(expected[s].symbols[index]);
        }
      } else {
        order = expected[o].symbols;
      }
      const auto &got = outcome.symbols[o];
      const char *name = form_.outputs[o].name;
      if (clean && got.size() != arrays[form_.split ? 0 : o].count) {
        char text[128];
        std::snprintf(text, sizeof text, "%s: %zu symbols out of %zu", name, got.size(), arrays[form_.split ? 0 : o].count);
        fail(test, text);
      }
      if (got.size() > order.size()) {
        fail(test, std::string(name) + ": symbols beyond the first error");
        continue;
      }
      for (size_t k = 0; k < got.size(); k++)
        if (got[k] != order[k]) {
          char text[128];
          std::snprintf(text, sizeof text, "%s %zu is 0x%02x, expected 0x%02x", name, k, got[k], order[k]);
          fail(test, text);
          break;
        }
    }
  }

  // Builds, swaps and decodes, then checks against the reference
  Outcome run(const std::string &test, const Case &arrays, const Drive &drive = {}) {
    std::vector<bool> error;
    auto cycles = build(arrays, test, error);
    for (size_t a = 0; a < arrays.size(); a++) {
      bool bad = arrays[a].huffman && build_code(arrays[a].lengths).error;
      if (arrays[a].huffman && error[a] != bad) fail(test, std::string(form_.tables[a].name) + " build_error mismatch");
    }
    if (std::find(cycles.begin(), cycles.end(), -1) != cycles.end()) {
      Outcome none;
      none.timed_out = true;
      none.symbols.assign(form_.outputs.size(), {});
      none.cycles = 1;
      return none;
    }
    swap(test);
    Outcome outcome = decode(arrays, drive, test);
    check(test, arrays, outcome, drive.discard_at >= 0);
    return outcome;
  }

  Array good(size_t count, int used = 0) {
    Lengths lengths = random_lengths(random, used ? used : 1 + int(random() % 256), true);
    return encode(true, lengths, random_symbols(random, lengths, count), form_.split);
  }

  // symbol bad_at replaced by an unassigned codeword
  Array bad(size_t count, int used, size_t bad_at) {
    Lengths lengths = incomplete_lengths(random, used);
    return encode(true, lengths, random_symbols(random, lengths, count), form_.split, bad_at);
  }

  Array raw(size_t count) {
    Array array;
    array.huffman = false;
    array.count = count;
    array.stream[0] = random_bytes(random, count);
    return array;
  }

  // Every table of the form given the same kind of array
  Case every(const std::function<Array(size_t)> &make) {
    Case arrays;
    for (size_t a = 0; a < form_.tables.size(); a++) arrays.push_back(make(a));
    return arrays;
  }

 private:
  static SData granule_of(const std::vector<uint8_t> &bytes, size_t index) {
    size_t at = 2 * index;
    uint32_t high = at < bytes.size() ? bytes[at] : 0;
    uint32_t low = at + 1 < bytes.size() ? bytes[at + 1] : 0;
    return SData(high << 8 | low);
  }

  // granule_ready must come from registers, never from granule_valid
  void check_ready_registered(const std::string &test) {
    for (const auto &port : form_.streams) {
      CData ready = *port.granule_ready;
      *port.granule_valid = !*port.granule_valid;
      top_->eval();
      CData flipped = *port.granule_ready;
      *port.granule_valid = !*port.granule_valid;
      top_->eval();
      if (ready != flipped) fail(test, std::string(port.name) + "_granule_ready follows granule_valid");
    }
  }

  std::unique_ptr<DECODER_CLASS> top_;
  Form form_;
};

std::vector<uint8_t> bytes_of(std::initializer_list<int> values) {
  std::vector<uint8_t> bytes;
  for (int value : values) bytes.push_back(uint8_t(value));
  return bytes;
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  Bench bench;
  const Form &form = bench.form();
  const size_t tables = form.tables.size();
  std::mt19937 &random = bench.random;
  const char *name = form.name;

  // hand-made arrays, given to every table of the form in turn
  for (size_t target = 0; target < tables; target++) {
    std::string tag = std::string("-") + form.tables[target].name;
    auto quiet = [&](size_t a) { return a == target ? Array{} : bench.good(40, 20); };
    auto with = [&](const Array &array) {
      Case arrays = bench.every(quiet);
      arrays[target] = array;
      return arrays;
    };
    Lengths one{};
    one[0x41] = 1;
    Array single{true, one, 3, {bytes_of({0x00}), bytes_of({0x00})}};
    if (!form.split) single.stream[1].clear();
    bench.run("single-symbol-ok" + tag, with(single));

    Array unassigned = single;
    unassigned.stream[form.split ? 1 : 0] = form.split ? bytes_of({0x80}) : bytes_of({0x20});
    bench.run("unassigned-codeword" + tag, with(unassigned));

    Lengths none{};
    Array zero{true, none, 4, {bytes_of({0x00}), form.split ? bytes_of({0x00}) : std::vector<uint8_t>{}}};
    bench.run("all-zero-lengths" + tag, with(zero));
    zero.count = 0;
    zero.stream[0].clear();
    zero.stream[1].clear();
    bench.run("all-zero-lengths-empty" + tag, with(zero));

    Array empty_leftover{true, one, 0, {bytes_of({0x00}), {}}};
    bench.run("empty-array-leftover" + tag, with(empty_leftover));

    Lengths pair{};
    pair[7] = 1;
    pair[9] = 1;
    Array overrun{true, pair, 20, {bytes_of({0x5a}), form.split ? bytes_of({0xa5}) : std::vector<uint8_t>{}}};
    bench.run("overrun-one-byte" + tag, with(overrun));
    overrun.stream[0] = bytes_of({0x5a, 0x00, 0x00});
    overrun.count = form.split ? 16 : 8;
    bench.run("leftover-two-bytes" + tag, with(overrun));

    Array raw{false, {}, 5, {bytes_of({1, 2, 3, 4, 5}), {}}};
    bench.run("raw-odd" + tag, with(raw));
    raw.count = 6;
    raw.stream[0].push_back(6);
    bench.run("raw-even" + tag, with(raw));
    raw.count = 7;
    bench.run("raw-overrun" + tag, with(raw));
    raw.count = 4;
    bench.run("raw-leftover" + tag, with(raw));
    raw.count = 0;
    raw.stream[0].clear();
    bench.run("raw-empty" + tag, with(raw));

    // malformed tables: build_error only, the lane never decodes them
    Lengths twelve{};
    twelve[3] = 12;
    twelve[4] = 1;
    Lengths over{};
    over[1] = 1;
    over[2] = 1;
    over[3] = 2;
    for (const Lengths &bad : {twelve, over}) {
      Case arrays = bench.every(quiet);
      arrays[target] = Array{true, bad, 0, {}};
      std::vector<bool> error;
      bench.build(arrays, "malformed-table" + tag, error);
      if (!error[target]) bench.fail("malformed-table" + tag, "build_error low");
      for (size_t a = 0; a < tables; a++)
        if (a != target && error[a]) bench.fail("malformed-table" + tag, "build_error on the good table");
    }
    bench.run("after-malformed-table" + tag, bench.every([&](size_t a) { return bench.good(300); }));
  }

  // full-size random arrays, clean and with stalls
  for (int round = 0; round < 3; round++) {
    Drive drive;
    drive.stall_percent = round == 0 ? 0 : 30;
    drive.gap_percent = round == 0 ? 0 : round == 1 ? 20 : 60;
    bench.build_gap_percent = round == 0 ? 0 : 30;
    for (int trial = 0; trial < 30; trial++) {
      Case arrays = bench.every([&](size_t) {
        int used = trial % 4 == 0 ? 256 : 1 + int(random() % 256);
        Lengths lengths = random_lengths(random, used, trial % 2 == 0);
        size_t count = trial % 7 == 0 ? random() % 8 : random() % 3000;
        if (trial % 5 == 1 && random() % 2) return bench.raw(random() % 2000);
        return encode(true, lengths, random_symbols(random, lengths, count), form.split);
      });
      bench.run("random-" + std::to_string(round) + "-" + std::to_string(trial), arrays, drive);
    }
    for (int trial = 0; trial < 4; trial++)
      bench.run("random-raw-" + std::to_string(round) + "-" + std::to_string(trial),
                bench.every([&](size_t) { return bench.raw(random() % 2000); }), drive);
  }
  bench.build_gap_percent = 0;

  // corrupted streams and counts against the reference
  for (int trial = 0; trial < 200; trial++) {
    Drive drive;
    drive.stall_percent = 20;
    drive.gap_percent = 10;
    if (trial % 4 == 3) drive.ready_off_after_error = true;
    Case arrays = bench.every([&](size_t) {
      Lengths lengths = random_lengths(random, 1 + int(random() % 64), trial % 3 != 0);
      return encode(true, lengths, random_symbols(random, lengths, random() % 600), form.split);
    });
    size_t victim = random() % tables;
    Array &array = arrays[victim];
    int stream = form.split ? int(random() % 2) : 0;
    switch (trial % 6) {
      case 0:
        for (auto &s : array.stream)
          for (auto &byte : s)
            if (random() % 16 == 0) byte = uint8_t(random());
        break;
      case 1:
        if (!array.stream[stream].empty()) array.stream[stream].pop_back();
        break;
      case 2:
        array.stream[stream].push_back(uint8_t(random()));
        break;
      case 3:
        array.count += 1 + random() % 3;
        break;
      case 4:
        if (array.count) array.count -= 1 + random() % std::min<size_t>(array.count, 5);
        break;
      default:
        array = encode(true, array.lengths, random_symbols(random, array.lengths, 100 + random() % 500), form.split,
                       random() % 100);
        break;
    }
    bench.run("corrupt-" + std::to_string(trial), arrays, drive);
  }

  // discard from the start, mid-array with the outputs stopped, and as a pulse
  for (int trial = 0; trial < 12; trial++) {
    Drive drive;
    drive.stall_percent = 30;
    drive.gap_percent = 10;
    drive.discard_at = trial % 3 == 0 ? 0 : 20 + int64_t(random() % 800);
    drive.discard_pulse = trial % 3 == 2;
    drive.ready_off_after_discard = trial % 3 != 0;
    Case arrays = bench.every([&](size_t) { return bench.good(1000 + random() % 1000); });
    if (trial % 4 == 1) arrays.back() = bench.bad(1500, 50, 700);
    bench.run("discard-" + std::to_string(trial), arrays, drive);
  }

  // One stream fails while the other output is not taken. The failing
  // decoder must drop its output and run the other stream to its end.
  {
    for (size_t victim = 0; victim < form.streams.size(); victim++) {
      Drive drive;
      if (tables > 1)
        drive.held_output = int(tables - 1 - victim);
      else
        drive.ready_off_after_error = true;
      Case arrays = bench.every([&](size_t) { return bench.good(1500, 60); });
      arrays[form.split ? 0 : victim] = bench.bad(1500, 60, form.split ? 400 + victim : 200);
      bench.run(std::string("error-while-held-") + form.streams[victim].name, arrays, drive);
    }
  }

#if DECODER_FORM == 2
  // 1,000 tokens with token 200 unassigned and 60 length bytes, the length
  // port never taken, and the mirror with a bad length byte while the token
  // port waits
  {
    Lengths token_lengths = incomplete_lengths(random, 40);
    Lengths length_lengths = incomplete_lengths(random, 30);
    Case arrays(2);
    arrays[0] = encode(true, token_lengths, random_symbols(random, token_lengths, 1000), false, 200);
    arrays[1] = encode(true, length_lengths, random_symbols(random, length_lengths, 60), false);
    Drive drive;
    drive.held_output = 1;
    bench.run("token-200-unassigned-length-held", arrays, drive);

    arrays[0] = encode(true, token_lengths, random_symbols(random, token_lengths, 1000), false);
    arrays[1] = encode(true, length_lengths, random_symbols(random, length_lengths, 60), false, 30);
    drive.held_output = 0;
    bench.run("length-30-unassigned-token-held", arrays, drive);

    // the token stream never waits for length lookups
    arrays[1] = encode(true, length_lengths, random_symbols(random, length_lengths, 600), false);
    drive.held_output = -1;
    drive.late_output = 1;
    bench.run("tokens-past-stopped-lengths", arrays, drive);
    drive.late_output = 0;
    bench.run("lengths-past-stopped-tokens", arrays, drive);
  }
#endif

  // a build restarted part way, then a build after one cut short by a raw start
  {
    auto &top = bench.top();
    for (const auto &table : form.tables) {
      *table.build_start = 1;
      *table.build_huffman = 1;
    }
    bench.tick();
    for (const auto &table : form.tables) *table.build_start = 0;
    for (int word = 0; word < 10; word++) {
      *form.tables[0].build_lengths_valid = 1;
      top.build_lengths = 0x12345678u * uint32_t(word + 1);
      bench.tick();
    }
    *form.tables[0].build_lengths_valid = 0;
    bench.run("restarted-build", bench.every([&](size_t) { return bench.good(500, 180); }));

    for (const auto &table : form.tables) {
      *table.build_start = 1;
      *table.build_huffman = 1;
    }
    bench.tick();
    for (const auto &table : form.tables) *table.build_start = 0;
    for (int word = 0; word < 32 * int(tables); word++) {
      *form.tables[word / 32].build_lengths_valid = 1;
      top.build_lengths = 0xffffffffu;
      bench.tick();
      *form.tables[word / 32].build_lengths_valid = 0;
    }
    for (int cycle = 0; cycle < 40; cycle++) bench.tick();
    bench.run("build-after-failed-build", bench.every([&](size_t) { return bench.good(500, 90); }));
  }

  // reset in the middle of a decode, then a build from the first cycle after
  {
    auto &top = bench.top();
    Case arrays = bench.every([&](size_t) { return bench.good(2000, 120); });
    std::vector<bool> error;
    bench.build(arrays, "reset-mid-decode", error);
    bench.swap("reset-mid-decode");
    for (size_t a = 0; a < tables; a++) *form.tables[a].count = SData(arrays[a].count);
    for (size_t s = 0; s < form.streams.size(); s++) *form.streams[s].bits = IData(1000 * 8);
    top.start = 1;
    bench.tick();
    top.start = 0;
    for (const auto &port : form.outputs) *port.ready = 1;
    // granules stop a while before the reset, so the ports would be ready
    // without it
    for (int cycle = 0; cycle < 300; cycle++) {
      for (const auto &port : form.streams) {
        *port.granule_valid = cycle < 200;
        *port.granule = SData(random());
      }
      bench.tick();
    }
    top.rst = 1;
    for (int cycle = 0; cycle < 3; cycle++) {
      bench.tick();
      top.clk = 0;
      top.eval();
      for (const auto &port : form.streams)
        if (*port.granule_ready) bench.fail("reset-mid-decode", std::string(port.name) + "_granule_ready high in reset");
    }
    top.rst = 0;
    for (const auto &port : form.streams) *port.granule_valid = 0;
    top.clk = 0;
    top.eval();
    if (top.done) bench.fail("reset-mid-decode", "done high after reset");
    for (const auto &table : form.tables)
      if (*table.build_done) bench.fail("reset-mid-decode", std::string(table.name) + "_build_done high after reset");
    bench.run("reset-mid-decode", bench.every([&](size_t) { return bench.good(700, 120); }));
  }

  // Table build time in a chunk: back-to-back transfers, the literal array's
  // first at cycle 0 and each later array 32 cycles on, 256 symbols each
  {
    Case arrays = bench.every([&](size_t) { return bench.good(4000, 256); });
    std::vector<bool> error;
    auto cycles = bench.build(arrays, "build-time", error, form.chunk_offset);
    int chunk = 0;
    for (size_t a = 0; a < tables; a++) {
      std::printf("INFO %s %s table: %d cycles from its first length transfer to build_done\n", name,
                  form.tables[a].name, cycles[a]);
      if (cycles[a] < 0) chunk = -1;
      if (chunk >= 0) chunk = std::max(chunk, form.chunk_offset[a] + cycles[a]);
    }
    std::printf("INFO %s tables of a chunk done %d cycles after the literal array's first transfer (limit %d)\n", name,
                chunk, kChunkBuildLimit);
    if (chunk < 0 || chunk > kChunkBuildLimit) bench.fail("build-time", "tables not built within 700 cycles");
    bench.swap("build-time");

    // the next tables built into the shadow bank while these decode
    Case next = bench.every([&](size_t) { return bench.good(3000, 200); });
    auto &top = bench.top();
    int phase = 0;
    int word = 0;
    size_t table = 0;
    auto background = [&] {
      if (phase == 0) {
        for (const auto &port : form.tables) {
          *port.build_start = 1;
          *port.build_huffman = 1;
        }
        phase = 1;
      } else if (phase == 1) {
        for (const auto &port : form.tables) *port.build_start = 0;
        for (const auto &port : form.tables) *port.build_lengths_valid = 0;
        *form.tables[table].build_lengths_valid = 1;
        top.build_lengths = Bench::length_word(next[table].lengths, word);
        if (++word == 32) {
          word = 0;
          if (++table == tables) phase = 2;
        }
      } else {
        for (const auto &port : form.tables) *port.build_lengths_valid = 0;
      }
    };
    Outcome outcome = bench.decode(arrays, Drive{}, "decode-during-build", background);
    for (const auto &port : form.tables) {
      *port.build_start = 0;
      *port.build_lengths_valid = 0;
    }
    bench.check("decode-during-build", arrays, outcome, false);
    if (form.split && !outcome.two_seen) bench.fail("decode-during-build", "never two symbols in one transfer");
    for (size_t o = 0; o < form.outputs.size(); o++) {
      double rate = double(outcome.symbols[o].size()) / double(outcome.cycles);
      std::printf("INFO %s %s symbols a cycle, %zu symbols, all streams busy, ready always high: %.3f\n", name,
                  form.outputs[o].name, outcome.symbols[o].size(), rate);
      if (rate < form.huffman_rate) bench.fail("rate", "below the required symbol rate");
    }
    for (int cycle = 0; cycle < 600; cycle++) bench.tick();
    for (size_t a = 0; a < tables; a++) {
      if (!*form.tables[a].build_done) bench.fail("decode-during-build", "shadow build not done");
      if (*form.tables[a].build_error) bench.fail("decode-during-build", "shadow table flagged bad");
    }
    bench.swap("after-swap");
    outcome = bench.decode(next, Drive{}, "after-swap");
    bench.check("after-swap", next, outcome, false);

    // each stream alone, then raw arrays
    for (size_t alone = 0; alone < tables && tables > 1; alone++) {
      Case single = bench.every([&](size_t a) { return a == alone ? bench.good(4000, 100) : Array{true, {}, 0, {}}; });
      outcome = bench.run(std::string("rate-") + form.tables[alone].name + "-alone", single);
      double rate = double(outcome.symbols[alone].size()) / double(outcome.cycles);
      std::printf("INFO %s %s symbols a cycle, that stream alone: %.3f\n", name, form.outputs[alone].name, rate);
      if (rate < form.huffman_rate) bench.fail("rate-alone", "below the required symbol rate");
    }
    Case raw = bench.every([&](size_t) { return bench.raw(4000); });
    outcome = bench.run("raw-rate", raw);
    for (size_t o = 0; o < form.outputs.size(); o++) {
      double rate = double(outcome.symbols[o].size()) / double(outcome.cycles);
      std::printf("INFO %s raw %s symbols a cycle: %.3f\n", name, form.outputs[o].name, rate);
      if (rate < form.huffman_rate) bench.fail("raw-rate", "below the required symbol rate");
    }
  }

  // every status must have been expected at least once on every stream
  const char *status_names[] = {"OK", "", "", "", "BAD_CODE", "STREAM_OVERRUN", "STREAM_LEFTOVER", ""};
  for (size_t s = 0; s < form.streams.size(); s++) {
    auto &seen = bench.status_seen[s];
    std::printf("INFO %s %s statuses checked: OK %d, BAD_CODE %d, STREAM_OVERRUN %d, STREAM_LEFTOVER %d\n", name,
                form.streams[s].name, seen[kOk], seen[kBadCode], seen[kOverrun], seen[kLeftover]);
    for (int status : {kOk, kBadCode, kOverrun, kLeftover})
      if (seen[status] == 0)
        bench.fail("coverage", std::string(form.streams[s].name) + " never expected " + status_names[status]);
  }
  int failed = int(bench.failed.size());
  std::printf("%s: %d passed, %d failed\n", name, std::max(bench.checks - failed, 0), failed);
  return failed ? 1 : 0;
}
