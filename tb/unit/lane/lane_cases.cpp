// Chunk sets for the lane's own checks, with the model's status and bytes
//
// Writes <prefix>.index (one line a chunk: chunk_status request_length
// expected_status expected_size chunk_offset expected_offset, decimal), and
// the chunk and expected bytes as <prefix>.chunks.memh and <prefix>.expected.memh.

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <queue>
#include <random>
#include <string>
#include <vector>

#include "format.h"
#include "model.h"

using namespace chunk;

namespace {

std::mt19937_64 rng;

int uniform(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); }

struct Program {
  std::vector<uint8_t> output;
  Arrays arrays;
};

// Token writer: literal run and match with the format's nibble extensions
struct Writer {
  Program program;

  void extend(uint32_t value) {
    uint32_t rest = value - 15;
    while (rest >= 255) {
      program.arrays.symbols[LENGTH].push_back(255);
      rest -= 255;
    }
    program.arrays.symbols[LENGTH].push_back(uint8_t(rest));
  }

  void token(const std::vector<uint8_t> &literals, uint32_t offset, uint32_t length, bool last) {
    uint32_t run = uint32_t(literals.size());
    uint8_t high = uint8_t(std::min<uint32_t>(run, 15));
    uint8_t low = last ? 0 : uint8_t(std::min<uint32_t>(length - 4, 15));
    program.arrays.symbols[TOKEN].push_back(uint8_t(high << 4 | low));
    if (run >= 15) extend(run);
    for (uint8_t byte : literals) {
      program.arrays.symbols[LITERAL].push_back(byte);
      program.output.push_back(byte);
    }
    if (last) return;
    program.arrays.symbols[OFFSET].push_back(uint8_t(offset));
    program.arrays.symbols[OFFSET].push_back(uint8_t(offset >> 8));
    if (length - 4 >= 15) extend(length - 4);
    for (uint32_t i = 0; i < length; i++) program.output.push_back(program.output[program.output.size() - offset]);
  }
};

// Literal bytes from a small alphabet, so Huffman coding pays
uint8_t literal_byte(int alphabet) { return uint8_t('a' + uniform(0, alphabet - 1)); }

std::vector<uint8_t> literal_run(int count, int alphabet) {
  std::vector<uint8_t> run(count);
  for (auto &byte : run) byte = literal_byte(alphabet);
  return run;
}

// Mixed program of about size bytes
Program mixed(int size, int alphabet, int max_literals, int max_match, int max_offset) {
  Writer writer;
  while (true) {
    int have = int(writer.program.output.size());
    int literals = uniform(have == 0 ? 1 : 0, max_literals);
    int length = uniform(4, max_match);
    if (have + literals + length + 1 > size) {
      writer.token(literal_run(std::max(1, size - have), alphabet), 0, 0, true);
      break;
    }
    int written = have + literals;
    int offset = uniform(1, std::min(written, max_offset));
    writer.token(literal_run(literals, alphabet), offset, length, false);
  }
  return writer.program;
}

// Length-limited code lengths: Huffman on frequencies, flattened until 11 bits fit
std::array<uint8_t, 256> code_lengths(const std::vector<uint8_t> &symbols) {
  std::array<uint64_t, 256> frequency{};
  for (uint8_t symbol : symbols) frequency[symbol]++;
  std::array<uint8_t, 256> lengths{};
  for (int attempt = 0; attempt < 20; attempt++) {
    using Node = std::pair<uint64_t, int>;
    std::priority_queue<Node, std::vector<Node>, std::greater<Node>> heap;
    std::vector<int> parent(512, -1);
    int nodes = 256;
    int used = 0;
    for (int symbol = 0; symbol < 256; symbol++)
      if (frequency[symbol]) {
        heap.push({frequency[symbol], symbol});
        used++;
      }
    lengths.fill(0);
    if (used == 0) return lengths;
    if (used == 1) {
      lengths[heap.top().second] = 1;
      return lengths;
    }
    while (heap.size() > 1) {
      Node a = heap.top();
      heap.pop();
      Node b = heap.top();
      heap.pop();
      parent[a.second] = nodes;
      parent[b.second] = nodes;
      heap.push({a.first + b.first, nodes++});
    }
    int longest = 0;
    for (int symbol = 0; symbol < 256; symbol++) {
      if (!frequency[symbol]) continue;
      int depth = 0;
      for (int node = symbol; parent[node] >= 0; node = parent[node]) depth++;
      lengths[symbol] = uint8_t(depth);
      longest = std::max(longest, depth);
    }
    if (longest <= kMaxCodeLength) return lengths;
    for (auto &value : frequency)
      if (value) value = value / 2 + 1;
  }
  std::abort();
}

void bit_stream_append(std::vector<uint8_t> &stream, int &bits, uint32_t code, int length) {
  for (int bit = length - 1; bit >= 0; bit--) {
    if (bits % 8 == 0) stream.push_back(0);
    if ((code >> bit) & 1) stream.back() |= uint8_t(0x80 >> (bits % 8));
    bits++;
  }
}

// Only the literal array splits its symbols over two streams. Symbol bad_at,
// if any, is written as eleven one bits, which an incomplete code leaves
// unassigned.
ArrayImage encode(const std::vector<uint8_t> &symbols, bool huffman, bool split, long bad_at = -1) {
  ArrayImage array;
  array.count = uint16_t(symbols.size());
  if (!huffman) {
    array.mode = RAW;
    array.stream[0] = symbols;
    return array;
  }
  array.mode = HUFFMAN;
  array.lengths = code_lengths(symbols);
  if (bad_at >= 0) {
    // lengthen the shortest code below 11 bits, so the code is incomplete
    int shortest = -1;
    for (int symbol = 0; symbol < 256; symbol++)
      if (array.lengths[symbol] && array.lengths[symbol] < kMaxCodeLength &&
          (shortest < 0 || array.lengths[symbol] < array.lengths[shortest]))
        shortest = symbol;
    if (shortest < 0) std::abort();
    array.lengths[shortest]++;
  }
  auto codes = assign_codes(array.lengths);
  int bits[2] = {0, 0};
  for (size_t i = 0; i < symbols.size(); i++) {
    int stream = split ? int(i % 2) : 0;
    if (long(i) == bad_at)
      bit_stream_append(array.stream[stream], bits[stream], 0x7ff, kMaxCodeLength);
    else
      bit_stream_append(array.stream[stream], bits[stream], codes[symbols[i]], array.lengths[symbols[i]]);
  }
  return array;
}

std::vector<uint8_t> build(const Program &program, const bool huffman[4], const long bad_at[4] = nullptr) {
  ChunkImage image;
  image.decoded_size = uint16_t(program.output.size());
  for (int a = 0; a < 4; a++)
    image.arrays[a] = encode(program.arrays.symbols[a], huffman[a], a == LITERAL, bad_at ? bad_at[a] : -1);
  return serialize(image);
}

struct Emitter {
  int timeout_above = -1;  // expected TIMEOUT for good chunks above this size
  int count = 0;
  std::string index;
  std::vector<uint8_t> chunks;
  std::vector<uint8_t> expected;

  void line(unsigned chunk_status, size_t request, unsigned status, size_t size) {
    char text[128];
    std::snprintf(text, sizeof text, "%u %zu %u %zu %zu %zu\n", chunk_status, request, status, size,
                  chunks.size(), expected.size());
    index += text;
    count++;
  }

  void chunk(const std::vector<uint8_t> &bytes, size_t request_length) {
    DecodeResult result = decode_chunk(bytes.data(), request_length);
    uint8_t status = result.status;
    size_t size = read16(bytes.data());
    if (timeout_above >= 0 && status == OK && int(size) > timeout_above) status = TIMEOUT;
    size_t produced = status == OK ? result.bytes.size() : 0;
    line(0, request_length, status, produced);
    std::vector<uint8_t> padded = bytes;
    padded.resize((std::max(request_length, bytes.size()) + 3) / 4 * 4, 0);
    chunks.insert(chunks.end(), padded.begin(), padded.end());
    if (produced) expected.insert(expected.end(), result.bytes.begin(), result.bytes.end());
  }

  void refused(uint8_t chunk_status) { line(chunk_status, 38, chunk_status, 0); }

  bool write(const std::string &prefix) const {
    auto dump = [](const std::string &path, const std::vector<uint8_t> &bytes) {
      FILE *file = std::fopen(path.c_str(), "w");
      if (!file) return false;
      for (uint8_t byte : bytes) std::fprintf(file, "%02x\n", byte);
      if (bytes.empty()) std::fprintf(file, "00\n");
      return std::fclose(file) == 0;
    };
    FILE *file = std::fopen((prefix + ".index").c_str(), "w");
    if (!file) return false;
    std::fputs(index.c_str(), file);
    if (std::fclose(file) != 0) return false;
    return dump(prefix + ".chunks.memh", chunks) && dump(prefix + ".expected.memh", expected);
  }
};

size_t header_size_of(const std::vector<uint8_t> &bytes) {
  size_t position = kFixedHeader;
  for (int a = 0; a < 4 && position < bytes.size(); a++)
    position += kDescriptor + (bytes[position] == HUFFMAN ? kLengthTable : 0);
  return position;
}

void random_flags(bool huffman[4]) {
  for (int a = 0; a < 4; a++) huffman[a] = uniform(0, 3) != 0;
}

// Offsets 1 to 20 at full copier rate, and short offsets right after window reads
void suite_offsets(Emitter &emit) {
  for (int offset = 1; offset <= 20; offset++) {
    for (int variant = 0; variant < 3; variant++) {
      Writer real;
      std::vector<uint8_t> seed;
      for (int i = 0; i < offset + variant; i++) seed.push_back(uint8_t(0x41 + i));
      real.token(seed, offset, 4 + variant, false);
      for (int i = 0; i < 60; i++) real.token({}, offset, 4 + uniform(0, 9), false);
      real.token({}, 1000 % (real.program.output.size()) + 1, 20, false);
      for (int i = 0; i < 20; i++) real.token({}, offset, uniform(4, 7), false);
      real.token(literal_run(1 + variant, 26), 0, 0, true);
      bool huffman[4] = {variant == 1, variant == 1, variant != 2, true};
      emit.chunk(build(real.program, huffman), build(real.program, huffman).size());
    }
  }
  // window reads followed at once by every short offset
  for (int offset = 1; offset <= 20; offset++) {
    Writer real;
    real.token(literal_run(64, 200), 40, 24, false);
    for (int i = 0; i < 30; i++) {
      real.token({}, 50 + uniform(0, 30), 4 + uniform(0, 12), false);
      real.token({}, offset, 4 + uniform(0, 12), false);
    }
    real.token(literal_run(2, 200), 0, 0, true);
    bool huffman[4] = {false, true, true, false};
    emit.chunk(build(real.program, huffman), build(real.program, huffman).size());
  }
}

void suite_random(Emitter &emit, int chunks, int max_size) {
  for (int i = 0; i < chunks; i++) {
    int size = uniform(1, max_size);
    Program program = mixed(size, uniform(2, 60), uniform(1, 40), uniform(4, 70), uniform(1, 20000));
    bool huffman[4];
    random_flags(huffman);
    auto bytes = build(program, huffman);
    if (bytes.size() > kMaxCompressed) continue;
    emit.chunk(bytes, bytes.size());
  }
}

// Stream errors met while the copier waits on another stream, and pairs of
// errors whose status must follow the stream order, not the timing
void suite_stream_errors(Emitter &emit) {
  bool all[4] = {true, true, true, true};

  // 1,000 tokens, 60 of them with a match extended by one length byte
  auto program = [&] {
    std::vector<bool> extended(999, false);
    for (int count = 0; count < 60;) {
      int index = uniform(0, 998);
      if (!extended[index]) {
        extended[index] = true;
        count++;
      }
    }
    Writer writer;
    for (int index = 0; index < 999; index++) {
      int have = int(writer.program.output.size());
      int literals = uniform(index == 0 ? 1 : 0, 3);
      int length = extended[index] ? uniform(19, 40) : uniform(4, 12);
      writer.token(literal_run(literals, 8), uniform(1, std::min(have + literals, 2000)), length, false);
    }
    writer.token(literal_run(2, 8), 0, 0, true);
    return writer.program;
  };
  auto emit_with = [&](const Program &base, long literal, long token, long offset, long length, int cut) {
    long bad[4] = {literal, token, offset, length};
    auto bytes = build(base, all, bad);
    // cut: drop the last byte of that array's last stream
    if (cut >= 0) {
      ChunkImage image;
      image.decoded_size = uint16_t(base.output.size());
      for (int a = 0; a < 4; a++) image.arrays[a] = encode(base.arrays.symbols[a], true, a == LITERAL, bad[a]);
      auto &stream = image.arrays[cut].stream[cut == LITERAL ? 1 : 0];
      if (!stream.empty()) stream.pop_back();
      bytes = serialize(image);
    }
    emit.chunk(bytes, bytes.size());
  };

  for (int round = 0; round < 3; round++) {
    Program base = program();
    emit_with(base, -1, 200, -1, -1, -1);          // token 200 unassigned, length stream live
    emit_with(base, -1, 200, -1, -1, LENGTH);      // and the length stream one byte short
    emit_with(base, -1, -1, -1, 5 + round, -1);    // a length byte unassigned while the copier waits for it
    emit_with(base, -1, -1, -1, 40, -1);
    emit_with(base, 30, -1, -1, -1, -1);           // a literal, an offset byte
    emit_with(base, -1, -1, 301, -1, -1);
    emit_with(base, -1, -1, 301, 20, -1);          // offset before length
    emit_with(base, 500, 100, -1, -1, -1);         // literal before token
    emit_with(base, -1, 900, -1, -1, OFFSET);      // token before offset
    emit_with(base, -1, -1, -1, 3, OFFSET);        // offset before length
    emit_with(base, -1, -1, -1, -1, LITERAL);      // literal stream 1 short alone
    emit_with(base, -1, 200, -1, -1, LITERAL);     // literal before token
    emit_with(base, -1, -1, 301, -1, TOKEN);       // token before offset
  }
}

// Single-byte and field corruptions of good chunks
void suite_corrupt(Emitter &emit, int chunks) {
  suite_stream_errors(emit);
  for (int i = 0; i < chunks; i++) {
    Program program = mixed(uniform(1, 3000), uniform(2, 30), uniform(1, 20), uniform(4, 30), uniform(1, 3000));
    bool huffman[4];
    random_flags(huffman);
    auto bytes = build(program, huffman);
    size_t request = bytes.size();
    int kind = uniform(0, 9);
    if (kind < 5) {
      bytes[uniform(0, int(bytes.size()) - 1)] ^= uint8_t(1 << uniform(0, 7));
    } else if (kind == 5) {
      write16(&bytes[0], uint16_t(read16(&bytes[0]) + uniform(-3, 3)));
    } else if (kind == 6) {
      request += uniform(-2, 2);
      if (request < kMinRequest) request = kMinRequest;
      bytes.resize(std::max(bytes.size(), request), 0);
    } else if (kind == 7) {
      bytes[10 + uniform(0, 6)] = uint8_t(uniform(0, 255));
    } else {
      size_t start = header_size_of(bytes);
      if (start < bytes.size()) bytes[uniform(int(start), int(bytes.size()) - 1)] = uint8_t(uniform(0, 255));
    }
    emit.chunk(bytes, request);
    if (i % 25 == 0) emit.refused(uint8_t(uniform(0, 1) ? STORAGE : BAD_REQUEST));
  }
}


// Token-execution errors built on purpose, one per status
void suite_tokens(Emitter &emit) {
  bool raw[4] = {false, false, false, false};
  auto emit_arrays = [&](Arrays arrays, uint16_t size) {
    ChunkImage image;
    image.decoded_size = size;
    for (int a = 0; a < 4; a++) image.arrays[a] = encode(arrays.symbols[a], raw[a], a == LITERAL);
    auto bytes = serialize(image);
    emit.chunk(bytes, bytes.size());
  };
  Arrays base;
  base.symbols[LITERAL] = {'a', 'b', 'c'};
  base.symbols[TOKEN] = {0x34, 0x00};
  base.symbols[OFFSET] = {3, 0};
  emit_arrays(base, 11);  // OK, the format's example
  Arrays a = base;
  a.symbols[TOKEN] = {};
  emit_arrays(a, 11);  // no tokens, TRAILING
  a = base;
  a.symbols[TOKEN] = {0x44, 0x00};
  emit_arrays(a, 11);  // LITERAL_UNDERRUN
  a = base;
  a.symbols[OFFSET] = {3};
  emit_arrays(a, 11);  // OFFSET_UNDERRUN
  a = base;
  a.symbols[OFFSET] = {4, 0};
  emit_arrays(a, 11);  // BAD_OFFSET
  a = base;
  a.symbols[OFFSET] = {0, 0};
  emit_arrays(a, 11);  // BAD_OFFSET, zero
  a = base;
  a.symbols[TOKEN] = {0x3f, 0x00};
  emit_arrays(a, 11);  // LENGTH_UNDERRUN
  a = base;
  emit_arrays(a, 10);  // OUTPUT_OVERRUN
  a = base;
  emit_arrays(a, 12);  // TRAILING, short
  a = base;
  a.symbols[TOKEN] = {0x34, 0x01};
  emit_arrays(a, 11);  // TRAILING, match nibble
  a = base;
  a.symbols[LENGTH] = {7};
  emit_arrays(a, 11);  // TRAILING, length byte left
  a = base;
  a.symbols[LITERAL].push_back('z');
  emit_arrays(a, 11);  // TRAILING, literal left
}

// Rate chunks: all-literal near 1.5:1, match-heavy and mixed, all 16 KB
void suite_rate(Emitter &emit) {
  bool all[4] = {true, true, true, true};
  {
    Writer writer;
    std::vector<uint8_t> literals(16384);
    std::discrete_distribution<int> skew({30, 20, 12, 8, 6, 5, 4, 3, 3, 2, 2, 1, 1, 1, 1, 1});
    for (auto &byte : literals) byte = uint8_t(skew(rng) * 13 + uniform(0, 3));
    writer.token(literals, 0, 0, true);
    emit.chunk(build(writer.program, all), build(writer.program, all).size());
  }
  {
    Writer real;
    real.token(literal_run(16, 200), 9, 4, false);
    while (real.program.output.size() + 5 < 16384)
      real.token({}, uniform(1, std::min(2000, int(real.program.output.size()))), 4, false);
    real.token(literal_run(int(16384 - real.program.output.size()), 200), 0, 0, true);
    emit.chunk(build(real.program, all), build(real.program, all).size());
  }
  {
    Program program = mixed(16384, 16, 6, 20, 4000);
    emit.chunk(build(program, all), build(program, all).size());
  }
}

}  // namespace

int main(int argc, char **argv) {
  if (argc < 4) {
    std::fprintf(stderr, "usage: lane_cases <suite> <seed> <prefix> [count]\n");
    return 2;
  }
  std::string suite = argv[1];
  rng.seed(std::strtoull(argv[2], nullptr, 0));
  int count = argc > 4 ? std::atoi(argv[4]) : 50;
  Emitter emit;
  if (suite == "offsets") suite_offsets(emit);
  else if (suite == "random") suite_random(emit, count, 16384);
  else if (suite == "small") suite_random(emit, count, 600);
  else if (suite == "corrupt") suite_corrupt(emit, count);
  else if (suite == "tokens") suite_tokens(emit);
  else if (suite == "rate") suite_rate(emit);
  else if (suite == "build") {
    // chunks of one size, all four arrays Huffman coded, for the table-build overlap
    bool all[4] = {true, true, true, true};
    for (int i = 0; i < 30; i++) {
      Program program = mixed(count, 16, 6, 20, 4000);
      emit.chunk(build(program, all), build(program, all).size());
    }
  } else if (suite == "timeout") {
    emit.timeout_above = 2000;
    for (int i = 0; i < count; i++) {
      int size = i % 2 ? uniform(14000, 16384) : uniform(1, 1500);
      Program program = mixed(size, 8, 8, 20, 4000);
      bool huffman[4];
      random_flags(huffman);
      auto bytes = build(program, huffman);
      if (bytes.size() <= kMaxCompressed) emit.chunk(bytes, bytes.size());
    }
  } else {
    std::fprintf(stderr, "unknown suite %s\n", suite.c_str());
    return 2;
  }
  if (emit.count == 0 || !emit.write(argv[3])) {
    std::fprintf(stderr, "no chunks written\n");
    return 1;
  }
  return 0;
}
