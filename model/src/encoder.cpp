#include "encoder.h"

#include <algorithm>
#include <functional>

#include "model.h"

namespace chunk {

void append_token(Arrays &arrays, const uint8_t *literals, size_t literal_count, uint32_t offset,
                  uint32_t match_length) {
  auto extend = [&](size_t value) {
    if (value < 15) return;
    value -= 15;
    for (; value >= 255; value -= 255) arrays.symbols[LENGTH].push_back(255);
    arrays.symbols[LENGTH].push_back(uint8_t(value));
  };
  uint32_t match_nibble = match_length ? std::min<uint32_t>(match_length - 4, 15) : 0;
  arrays.symbols[TOKEN].push_back(uint8_t(std::min<size_t>(literal_count, 15) << 4 | match_nibble));
  extend(literal_count);
  arrays.symbols[LITERAL].insert(arrays.symbols[LITERAL].end(), literals, literals + literal_count);
  if (!match_length) return;
  arrays.symbols[OFFSET].push_back(uint8_t(offset));
  arrays.symbols[OFFSET].push_back(uint8_t(offset >> 8));
  extend(match_length - 4);
}

// Package-merge over coins of denominations 2^-limit to 2^-1
std::array<uint8_t, 256> huffman_lengths(const std::array<uint32_t, 256> &frequency, int limit) {
  std::array<uint8_t, 256> lengths{};
  std::vector<int> used;
  for (int symbol = 0; symbol < 256; symbol++)
    if (frequency[symbol]) used.push_back(symbol);
  if (used.empty()) return lengths;
  if (used.size() == 1) {
    lengths[used[0]] = 1;
    return lengths;
  }
  std::stable_sort(used.begin(), used.end(), [&](int a, int b) { return frequency[a] < frequency[b]; });

  struct Item {
    uint64_t weight;
    int symbol;  // leaf symbol, or -1 for a package of items left and left + 1 one level down
    int left;
  };
  std::vector<Item> leaves;
  for (int symbol : used) leaves.push_back({frequency[symbol], symbol, 0});
  std::vector<std::vector<Item>> levels(limit);
  levels[0] = leaves;
  for (int level = 1; level < limit; level++) {
    std::vector<Item> packages;
    const std::vector<Item> &below = levels[level - 1];
    for (size_t i = 0; i + 1 < below.size(); i += 2)
      packages.push_back({below[i].weight + below[i + 1].weight, -1, int(i)});
    levels[level].resize(leaves.size() + packages.size());
    std::merge(leaves.begin(), leaves.end(), packages.begin(), packages.end(), levels[level].begin(),
               [](const Item &a, const Item &b) { return a.weight < b.weight; });
  }

  std::function<void(int, int)> take = [&](int level, int index) {
    const Item &item = levels[level][index];
    if (item.symbol >= 0) {
      lengths[item.symbol]++;
      return;
    }
    take(level - 1, item.left);
    take(level - 1, item.left + 1);
  };
  for (size_t i = 0; i < 2 * used.size() - 2; i++) take(limit - 1, int(i));
  return lengths;
}

ArrayImage encode_raw(const std::vector<uint8_t> &symbols) {
  ArrayImage array;
  array.mode = RAW;
  array.count = uint16_t(symbols.size());
  array.stream[0] = symbols;
  return array;
}

namespace {

struct BitWriter {
  std::vector<uint8_t> bytes;
  uint64_t bits = 0;
  void put(uint32_t value, int length) {
    for (int bit = length - 1; bit >= 0; bit--) {
      if ((bits & 7) == 0) bytes.push_back(0);
      if ((value >> bit) & 1) bytes.back() |= uint8_t(0x80 >> (bits & 7));
      bits++;
    }
  }
};

}  // namespace

ArrayImage encode_huffman(const std::vector<uint8_t> &symbols, const std::array<uint8_t, 256> &lengths,
                          int streams, long bad_code_at) {
  ArrayImage array;
  array.mode = HUFFMAN;
  array.count = uint16_t(symbols.size());
  array.lengths = lengths;
  std::array<uint16_t, 256> codes = assign_codes(lengths);
  BitWriter writers[2];
  for (size_t i = 0; i < symbols.size(); i++) {
    BitWriter &writer = writers[streams == 2 ? i & 1 : 0];
    if (long(i) == bad_code_at)
      writer.put((1u << kMaxCodeLength) - 1, kMaxCodeLength);
    else
      writer.put(codes[symbols[i]], lengths[symbols[i]]);
  }
  array.stream[0] = writers[0].bytes;
  array.stream[1] = writers[1].bytes;
  return array;
}

ArrayImage encode_array(const std::vector<uint8_t> &symbols, Coding coding, int streams) {
  if (coding == Coding::RAW || (coding == Coding::AUTO && symbols.empty())) return encode_raw(symbols);
  std::array<uint32_t, 256> frequency{};
  for (uint8_t symbol : symbols) frequency[symbol]++;
  ArrayImage huffman = encode_huffman(symbols, huffman_lengths(frequency), streams);
  if (coding == Coding::HUFFMAN) return huffman;
  size_t huffman_size = kLengthTable + huffman.stream[0].size() + huffman.stream[1].size();
  return huffman_size < symbols.size() ? huffman : encode_raw(symbols);
}

ChunkImage build_image(const Arrays &arrays, size_t decoded_size, const EncodeOptions &options,
                       const uint8_t *decoded) {
  ChunkImage image;
  image.decoded_size = uint16_t(decoded_size);
  if (options.crc_present && decoded) {
    image.flags = kCrcPresent;
    image.crc = crc32(decoded, decoded_size);
  }
  for (int a = 0; a < 4; a++) image.arrays[a] = encode_array(arrays.symbols[a], options.coding[a], stream_count(a));
  return image;
}

Arrays lz_parse(const uint8_t *input, size_t size, const EncodeOptions &options) {
  Arrays arrays;
  size_t anchor = 0;
  if (!options.no_match && size >= 4) {
    const int kHashBits = 15;
    std::vector<int32_t> head(size_t(1) << kHashBits, -1), previous(size, -1);
    auto hash = [&](size_t i) {
      uint32_t value = input[i] | input[i + 1] << 8 | input[i + 2] << 16 | uint32_t(input[i + 3]) << 24;
      return (value * 2654435761u) >> (32 - kHashBits);
    };
    auto insert = [&](size_t i) {
      if (i + 4 > size) return;
      uint32_t h = hash(i);
      previous[i] = head[h];
      head[h] = int32_t(i);
    };
    auto find = [&](size_t i, uint32_t &best_offset) {
      size_t best = 0;
      int depth = options.chain_depth;
      for (int32_t candidate = head[hash(i)]; candidate >= 0 && depth-- > 0; candidate = previous[candidate]) {
        size_t offset = i - size_t(candidate);
        if (offset > options.max_offset) break;
        size_t length = 0;
        while (i + length < size && input[candidate + length] == input[i + length]) length++;
        if (length > best) {
          best = length;
          best_offset = uint32_t(offset);
          if (i + length == size) break;
        }
      }
      return best >= 4 ? best : 0;
    };

    size_t i = 0;
    while (i + 4 <= size) {
      uint32_t offset = 0, next_offset = 0;
      size_t length = find(i, offset);
      insert(i);
      if (!length) {
        i++;
        continue;
      }
      // Lazy step: a longer match one byte on is worth a literal
      if (i + 5 <= size && find(i + 1, next_offset) > length + 1) {
        i++;
        continue;
      }
      append_token(arrays, input + anchor, i - anchor, offset, uint32_t(length));
      for (size_t k = i + 1; k < i + length; k++) insert(k);
      i += length;
      anchor = i;
    }
  }
  append_token(arrays, input + anchor, size - anchor, 0, 0);
  return arrays;
}

EncodedChunk encode_chunk(const uint8_t *input, size_t size, const EncodeOptions &options) {
  EncodedChunk chunk;
  size_t take = std::min(size, kMaxDecoded);
  for (;;) {
    Arrays arrays = lz_parse(input, take, options);
    chunk.bytes = serialize(build_image(arrays, take, options, input));
    chunk.consumed = take;
    if (chunk.bytes.size() <= kMaxCompressed || take == 1) return chunk;
    take -= std::min(take - 1, chunk.bytes.size() - kMaxCompressed + 16);
  }
}

}  // namespace chunk
