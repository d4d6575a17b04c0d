#include "corruptor.h"

#include <algorithm>
#include <functional>
#include <stdexcept>

#include "datagen.h"
#include "encoder.h"
#include "model.h"

namespace chunk {

namespace {

struct Work {
  ChunkImage original;
  Arrays arrays;
  size_t decoded_size = 0;
  Coding coding[4] = {Coding::RAW, Coding::RAW, Coding::RAW, Coding::RAW};
  long bad_code_at[4] = {-1, -1, -1, -1};
  std::function<void(ChunkImage &)> image_edit;
  std::function<void(std::vector<uint8_t> &)> byte_edit;
  long request_length = -1;  // stored length unless set
  long request_delta = 0;

  std::vector<uint8_t> &literals() { return arrays.symbols[LITERAL]; }
  std::vector<uint8_t> &tokens() { return arrays.symbols[TOKEN]; }
  std::vector<uint8_t> &offsets() { return arrays.symbols[OFFSET]; }
  std::vector<uint8_t> &extensions() { return arrays.symbols[LENGTH]; }
};

// Output position before each match, and who read the last length byte
struct Walk {
  std::vector<size_t> match_position;
  bool last_extension_by_match = false;
};

Walk walk(const Arrays &arrays) {
  Walk result;
  const std::vector<uint8_t> &tokens = arrays.symbols[TOKEN];
  const std::vector<uint8_t> &extensions = arrays.symbols[LENGTH];
  size_t extension = 0, position = 0;
  auto extend = [&](uint32_t value, bool match) {
    if (value != 15) return value;
    for (;;) {
      uint8_t byte = extensions.at(extension++);
      value += byte;
      result.last_extension_by_match = match;
      if (byte != 255) return value;
    }
  };
  for (size_t t = 0; t < tokens.size(); t++) {
    position += extend(tokens[t] >> 4, false);
    if (t + 1 == tokens.size()) break;
    result.match_position.push_back(position);
    position += extend(tokens[t] & 15, true) + 4;
  }
  return result;
}

uint32_t kraft_of(const std::array<uint8_t, 256> &lengths) {
  uint32_t kraft = 0;
  for (uint8_t length : lengths)
    if (length) kraft += 1u << (kMaxCodeLength - length);
  return kraft;
}

// Lengthen the longest code below 11 bits, which leaves codewords unassigned
void make_incomplete(std::array<uint8_t, 256> &lengths) {
  if (kraft_of(lengths) < (1u << kMaxCodeLength)) return;
  int pick = -1;
  for (int symbol = 0; symbol < 256; symbol++)
    if (lengths[symbol] && lengths[symbol] < kMaxCodeLength && (pick < 0 || lengths[symbol] > lengths[pick]))
      pick = symbol;
  lengths[pick]++;
}

int unused_symbol(const std::array<uint8_t, 256> &lengths) {
  for (int symbol = 255; symbol >= 0; symbol--)
    if (!lengths[symbol]) return symbol;
  return -1;
}

ChunkImage rebuild(const Work &work) {
  ChunkImage image;
  image.decoded_size = uint16_t(work.decoded_size);
  image.flags = work.original.flags;
  image.reserved = work.original.reserved;
  image.crc = work.original.crc;
  for (int a = 0; a < 4; a++) {
    const std::vector<uint8_t> &symbols = work.arrays.symbols[a];
    if (work.coding[a] == Coding::RAW) {
      image.arrays[a] = encode_raw(symbols);
      continue;
    }
    std::array<uint32_t, 256> frequency{};
    for (uint8_t symbol : symbols) frequency[symbol]++;
    std::array<uint8_t, 256> lengths = huffman_lengths(frequency);
    if (work.bad_code_at[a] >= 0) make_incomplete(lengths);
    image.arrays[a] = encode_huffman(symbols, lengths, stream_count(a), work.bad_code_at[a]);
  }
  return image;
}

void put_offset(std::vector<uint8_t> &offsets, size_t match, uint32_t value) {
  offsets[2 * match] = uint8_t(value);
  offsets[2 * match + 1] = uint8_t(value >> 8);
}

// Arrays of a chunk that is a single literal run
Arrays literal_run(const std::vector<uint8_t> &literals, size_t used) {
  Arrays arrays;
  append_token(arrays, literals.data(), used, 0, 0);
  arrays.symbols[LITERAL] = literals;
  return arrays;
}

// About 1,000 tokens with a length byte on every sixteenth, all four arrays
// Huffman coded, so the length stream runs on far past any early token
constexpr size_t kLongTokens = 1000;
constexpr size_t kLongEvery = 16;

void long_token_chunk(Work &w) {
  Rng rng(25);
  w.arrays = Arrays{};
  size_t written = 0;
  for (size_t t = 0; t < kLongTokens; t++) {
    uint8_t literals[8];
    size_t run = t == 0 ? 8 : rng.below(3);
    for (size_t i = 0; i < run; i++) literals[i] = uint8_t('a' + rng.below(12));
    written += run;
    if (t + 1 == kLongTokens) {
      append_token(w.arrays, literals, run, 0, 0);
      break;
    }
    uint32_t offset = rng.range(1, uint32_t(std::min<size_t>(written, 300)));
    uint32_t length = t % kLongEvery == kLongEvery / 2 ? rng.range(19, 40) : rng.range(4, 6);
    append_token(w.arrays, literals, run, offset, length);
    written += length;
  }
  w.decoded_size = written;
  for (Coding &coding : w.coding) coding = Coding::HUFFMAN;
}

using Recipe = std::function<bool(Work &)>;

struct Entry {
  Corruption corruption;
  Recipe recipe;
};

void set_header16(Work &work, size_t at, uint16_t value) {
  work.byte_edit = [at, value](std::vector<uint8_t> &bytes) { write16(&bytes[at], value); };
}

const std::vector<Entry> &entries() {
  static const std::vector<Entry> table = [] {
    std::vector<Entry> list;
    auto add = [&](const char *name, uint8_t status, Recipe recipe, bool needs_base = true) {
      list.push_back({{name, status, needs_base}, std::move(recipe)});
    };
    auto huffman = [](Work &w, int array) { w.coding[array] = Coding::HUFFMAN; };

    // Size
    add("size-zero", SIZE, [](Work &w) { return set_header16(w, 0, 0), true; });
    add("size-over", SIZE, [](Work &w) { return set_header16(w, 0, 16385), true; });
    add("size-max", SIZE, [](Work &w) { return set_header16(w, 0, 65535), true; });

    // Header
    add("header-request-short", HEADER, [](Work &w) { return w.request_delta = -1, true; });
    add("header-flags", HEADER, [](Work &w) {
      w.byte_edit = [](std::vector<uint8_t> &b) { b[4] |= 0x02; };
      return true;
    });
    add("header-reserved", HEADER, [](Work &w) {
      w.byte_edit = [](std::vector<uint8_t> &b) { b[5] = 0x01; };
      return true;
    });
    add("header-crc-without-flag", HEADER, [](Work &w) {
      if (w.original.flags & kCrcPresent) return false;
      w.byte_edit = [](std::vector<uint8_t> &b) { b[9] = 0x5A; };
      return true;
    });
    add("header-mode", HEADER, [](Work &w) {
      w.image_edit = [](ChunkImage &image) { image.arrays[TOKEN].mode = 2; };
      return true;
    });
    add("header-raw-length1", HEADER, [](Work &w) {
      w.coding[OFFSET] = Coding::RAW;
      w.image_edit = [](ChunkImage &image) { image.arrays[OFFSET].stream[1] = {0x00}; };
      return true;
    });
    add("header-length1-token", HEADER, [huffman](Work &w) {
      huffman(w, TOKEN);
      w.image_edit = [](ChunkImage &image) {
        auto &stream = image.arrays[TOKEN].stream;
        stream[1].push_back(stream[0].back());
        stream[0].pop_back();
      };
      return true;
    });
    add("header-length1-offset-256", HEADER, [huffman](Work &w) {
      huffman(w, OFFSET);
      w.image_edit = [](ChunkImage &image) { image.arrays[OFFSET].stream[1].assign(256, 0); };
      return true;
    });
    add("header-length1-length", HEADER, [huffman](Work &w) {
      huffman(w, LENGTH);
      w.image_edit = [](ChunkImage &image) { image.arrays[LENGTH].stream[1] = {0x80}; };
      return true;
    });
    add("header-count-over", HEADER, [huffman](Work &w) {
      huffman(w, LITERAL);
      w.image_edit = [](ChunkImage &image) { image.arrays[LITERAL].count = kMaxCount + 1; };
      return true;
    });
    add("header-size-sum", HEADER, [](Work &w) {
      w.byte_edit = [](std::vector<uint8_t> &b) {
        b.push_back(0);
        write16(&b[2], uint16_t(b.size()));
      };
      return true;
    });
    add("header-descriptor-past-end", HEADER, [huffman](Work &w) {
      huffman(w, LITERAL);
      w.byte_edit = [](std::vector<uint8_t> &b) {
        b.resize(kMinRequest);
        write16(&b[2], uint16_t(kMinRequest));
      };
      return true;
    });

    // Tables
    add("table-length-12-literal", TABLE, [huffman](Work &w) {
      huffman(w, LITERAL);
      w.image_edit = [](ChunkImage &image) {
        auto &lengths = image.arrays[LITERAL].lengths;
        int symbol = unused_symbol(lengths);
        lengths[symbol < 0 ? 0 : symbol] = 12;
      };
      return true;
    });
    add("table-length-15-token", TABLE, [huffman](Work &w) {
      huffman(w, TOKEN);
      w.image_edit = [](ChunkImage &image) { image.arrays[TOKEN].lengths[0xFF] = 15; };
      return true;
    });
    add("table-oversubscribed-by-one", TABLE, [huffman](Work &w) {
      huffman(w, LITERAL);
      w.image_edit = [](ChunkImage &image) {
        auto &lengths = image.arrays[LITERAL].lengths;
        lengths[unused_symbol(lengths)] = kMaxCodeLength;
      };
      std::array<uint32_t, 256> frequency{};
      for (uint8_t symbol : w.literals()) frequency[symbol]++;
      auto lengths = huffman_lengths(frequency);
      return kraft_of(lengths) == (1u << kMaxCodeLength) && unused_symbol(lengths) >= 0;
    });
    add("table-oversubscribed-token", TABLE, [huffman](Work &w) {
      huffman(w, TOKEN);
      w.image_edit = [](ChunkImage &image) {
        for (int symbol = 0; symbol < 3; symbol++) image.arrays[TOKEN].lengths[symbol] = 1;
      };
      return true;
    });

    // Codes
    add("bad-code-literal-stream1", BAD_CODE, [huffman](Work &w) {
      if (w.literals().size() < 2) return false;
      huffman(w, LITERAL);
      w.bad_code_at[LITERAL] = long(w.literals().size() / 2) | 1;
      return true;
    });
    add("bad-code-offset-last", BAD_CODE, [huffman](Work &w) {
      size_t count = w.offsets().size();
      if (count < 4) return false;
      huffman(w, OFFSET);
      w.bad_code_at[OFFSET] = long(count - 1);
      return true;
    });
    add("token-bad-code-length-live", BAD_CODE, [](Work &w) {
      long_token_chunk(w);
      w.bad_code_at[TOKEN] = 200;
      return true;
    }, false);
    add("length-bad-code-copier-waits", BAD_CODE, [](Work &w) {
      long_token_chunk(w);
      w.bad_code_at[LENGTH] = 30;
      return true;
    }, false);
    add("unassigned-codeword", BAD_CODE, [huffman](Work &w) {
      w.decoded_size = 400;
      w.arrays = literal_run(std::vector<uint8_t>(400, 'A'), 400);
      w.coding[LENGTH] = w.coding[OFFSET] = w.coding[TOKEN] = Coding::RAW;
      huffman(w, LITERAL);
      w.image_edit = [](ChunkImage &image) { image.arrays[LITERAL].stream[0][3] |= 0x10; };
      return true;
    }, false);
    add("all-lengths-zero", BAD_CODE, [huffman](Work &w) {
      if (w.literals().empty()) return false;
      huffman(w, LITERAL);
      w.image_edit = [](ChunkImage &image) { image.arrays[LITERAL].lengths.fill(0); };
      return true;
    });

    // Stream ends
    add("overrun-truncated-token-stream", STREAM_OVERRUN, [huffman](Work &w) {
      if (w.tokens().size() < 2) return false;
      huffman(w, TOKEN);
      w.image_edit = [](ChunkImage &image) { image.arrays[TOKEN].stream[0].pop_back(); };
      return true;
    });
    add("overrun-count-length", STREAM_OVERRUN, [huffman](Work &w) {
      if (w.extensions().empty()) return false;
      huffman(w, LENGTH);
      w.image_edit = [](ChunkImage &image) { image.arrays[LENGTH].count += 16; };
      return true;
    });
    add("literal-leftover-at-declared-size", STREAM_OVERRUN, [huffman](Work &w) {
      std::vector<uint8_t> literals;
      for (int i = 0; i < 200; i++) literals.push_back(uint8_t('a' + (i * 7 + i / 3) % 13));
      w.decoded_size = 100;
      w.arrays = literal_run(literals, 100);
      w.coding[LENGTH] = w.coding[OFFSET] = w.coding[TOKEN] = Coding::RAW;
      huffman(w, LITERAL);
      w.image_edit = [](ChunkImage &image) { image.arrays[LITERAL].count = 400; };
      return true;
    }, false);
    add("leftover-byte-literal1", STREAM_LEFTOVER, [huffman](Work &w) {
      if (w.literals().size() < 2) return false;
      huffman(w, LITERAL);
      w.image_edit = [](ChunkImage &image) { image.arrays[LITERAL].stream[1].push_back(0); };
      return true;
    });
    add("leftover-byte-length", STREAM_LEFTOVER, [huffman](Work &w) {
      huffman(w, LENGTH);
      w.image_edit = [](ChunkImage &image) { image.arrays[LENGTH].stream[0].push_back(0x5A); };
      return true;
    });
    add("leftover-empty-array", STREAM_LEFTOVER, [huffman](Work &w) {
      if (!w.offsets().empty()) return false;
      huffman(w, OFFSET);
      w.image_edit = [](ChunkImage &image) { image.arrays[OFFSET].stream[0] = {0x00}; };
      return true;
    });

    // Token execution
    add("literal-underrun", LITERAL_UNDERRUN, [](Work &w) {
      if (w.literals().empty()) return false;
      w.literals().pop_back();
      return true;
    });
    add("offset-underrun-one-byte", OFFSET_UNDERRUN, [](Work &w) {
      if (w.offsets().empty()) return false;
      w.offsets().pop_back();
      return true;
    });
    add("offset-underrun-none", OFFSET_UNDERRUN, [](Work &w) {
      if (w.offsets().empty()) return false;
      w.offsets().resize(w.offsets().size() - 2);
      return true;
    });
    add("length-underrun-literal-run", LENGTH_UNDERRUN, [](Work &w) {
      if (w.extensions().empty() || walk(w.arrays).last_extension_by_match) return false;
      w.extensions().pop_back();
      return true;
    });
    add("length-underrun-match", LENGTH_UNDERRUN, [](Work &w) {
      if (w.extensions().empty() || !walk(w.arrays).last_extension_by_match) return false;
      w.extensions().pop_back();
      return true;
    });
    add("offset-zero", BAD_OFFSET, [](Work &w) {
      if (w.offsets().empty()) return false;
      put_offset(w.offsets(), 0, 0);
      return true;
    });
    add("offset-before-start", BAD_OFFSET, [](Work &w) {
      if (w.offsets().empty()) return false;
      put_offset(w.offsets(), 0, uint32_t(walk(w.arrays).match_position[0] + 1));
      return true;
    });
    add("offset-max", BAD_OFFSET, [](Work &w) {
      if (w.offsets().empty()) return false;
      put_offset(w.offsets(), w.offsets().size() / 2 - 1, 65535);
      return true;
    });
    add("output-overrun-declared", OUTPUT_OVERRUN, [](Work &w) {
      if (w.decoded_size < 2) return false;
      w.decoded_size--;
      return true;
    });
    add("output-overrun-match", OUTPUT_OVERRUN, [](Work &w) {
      if (w.tokens().size() < 2) return false;
      uint8_t &token = w.tokens()[w.tokens().size() - 2];
      if ((token & 15) >= 14) return false;
      token++;
      return true;
    });
    add("trailing-declared-long", TRAILING, [](Work &w) {
      if (w.decoded_size >= kMaxDecoded) return false;
      w.decoded_size++;
      return true;
    });
    add("trailing-match-nibble", TRAILING, [](Work &w) { return w.tokens().back() |= 0x01, true; });
    add("trailing-extra-literal", TRAILING, [](Work &w) { return w.literals().push_back('x'), true; });
    add("trailing-extra-offset", TRAILING, [](Work &w) {
      w.offsets().push_back(1);
      w.offsets().push_back(0);
      return true;
    });
    add("trailing-extra-length", TRAILING, [](Work &w) { return w.extensions().push_back(7), true; });
    add("trailing-no-tokens", TRAILING, [](Work &w) { return w.tokens().clear(), true; });

    // Requests
    add("request-zero", BAD_REQUEST, [](Work &w) { return w.request_length = 0, true; });
    add("request-37", BAD_REQUEST, [](Work &w) { return w.request_length = 37, true; });
    add("request-16385", BAD_REQUEST, [](Work &w) { return w.request_length = 16385, true; });
    add("request-65535", BAD_REQUEST, [](Work &w) { return w.request_length = 65535, true; });

    // Two faults, the first in check order wins
    add("two-faults-size-before-header", SIZE, [](Work &w) {
      w.byte_edit = [](std::vector<uint8_t> &b) {
        write16(&b[0], 0);
        b[5] = 0x80;
      };
      return true;
    });
    add("two-faults-table-before-code", TABLE, [huffman](Work &w) {
      if (w.literals().size() < 2) return false;
      huffman(w, LITERAL);
      huffman(w, LENGTH);
      w.bad_code_at[LITERAL] = long(w.literals().size() / 2);
      w.image_edit = [](ChunkImage &image) { image.arrays[LENGTH].lengths[0x80] = 12; };
      return true;
    });
    add("two-faults-literal-stream-first", STREAM_LEFTOVER, [huffman](Work &w) {
      if (w.literals().size() < 2) return false;
      huffman(w, LITERAL);
      huffman(w, TOKEN);
      w.bad_code_at[TOKEN] = 0;
      w.image_edit = [](ChunkImage &image) { image.arrays[LITERAL].stream[1].push_back(0); };
      return true;
    });
    add("two-faults-stream-before-token", STREAM_OVERRUN, [huffman](Work &w) {
      if (w.offsets().empty() || w.extensions().empty()) return false;
      put_offset(w.offsets(), 0, 0);
      huffman(w, LENGTH);
      w.image_edit = [](ChunkImage &image) { image.arrays[LENGTH].stream[0].pop_back(); };
      return true;
    });
    add("two-faults-token-before-length", STREAM_OVERRUN, [](Work &w) {
      long_token_chunk(w);
      w.bad_code_at[LENGTH] = 0;
      w.image_edit = [](ChunkImage &image) { image.arrays[TOKEN].stream[0].pop_back(); };
      return true;
    }, false);
    add("two-faults-offset-before-trailing", BAD_OFFSET, [](Work &w) {
      if (w.offsets().empty()) return false;
      put_offset(w.offsets(), 0, 0);
      w.literals().push_back('x');
      return true;
    });
    return list;
  }();
  return table;
}

}  // namespace

const std::vector<Corruption> &corruptions() {
  static const std::vector<Corruption> list = [] {
    std::vector<Corruption> result;
    for (const Entry &entry : entries()) result.push_back(entry.corruption);
    return result;
  }();
  return list;
}

bool corrupt(const std::vector<uint8_t> &good, const std::string &name, CorruptChunk &out) {
  const Entry *entry = nullptr;
  for (const Entry &candidate : entries())
    if (candidate.corruption.name == name) entry = &candidate;
  if (!entry) throw std::invalid_argument("corruptor: unknown fault " + name);

  // Decode the good chunk to its arrays
  Work work;
  ParsedChunk parsed = parse_chunk(good.data(), good.size());
  if (parsed.status != OK) return false;
  work.original = parsed.image;
  work.arrays = parsed.arrays;
  work.decoded_size = parsed.image.decoded_size;
  for (int a = 0; a < 4; a++) work.coding[a] = parsed.image.arrays[a].mode == HUFFMAN ? Coding::HUFFMAN : Coding::RAW;
  if (!entry->recipe(work)) return false;

  // Re-encode and apply the edits
  ChunkImage image = rebuild(work);
  if (work.image_edit) work.image_edit(image);
  out.bytes = serialize(image);
  if (work.byte_edit) work.byte_edit(out.bytes);
  out.request_length = uint32_t(work.request_length >= 0 ? work.request_length : long(out.bytes.size()) + work.request_delta);
  out.name = name;

  // The model decides the status
  if (out.request_length >= kMinRequest && out.request_length <= kMaxCompressed) {
    std::vector<uint8_t> view(out.bytes);
    view.resize(out.request_length);
    out.status = decode_chunk(view.data(), view.size()).status;
  } else {
    out.status = decode_chunk(nullptr, out.request_length).status;
  }
  if (out.status != entry->corruption.status)
    throw std::logic_error("corruptor: " + name + " gives " + status_name(out.status) + ", intended " +
                           status_name(entry->corruption.status));
  return true;
}

}  // namespace chunk
