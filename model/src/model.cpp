#include "model.h"

#include <cstring>

namespace chunk {

const char *status_name(uint8_t status) {
  switch (status) {
    case OK: return "OK";
    case SIZE: return "SIZE";
    case HEADER: return "HEADER";
    case TABLE: return "TABLE";
    case BAD_CODE: return "BAD_CODE";
    case STREAM_OVERRUN: return "STREAM_OVERRUN";
    case STREAM_LEFTOVER: return "STREAM_LEFTOVER";
    case LITERAL_UNDERRUN: return "LITERAL_UNDERRUN";
    case OFFSET_UNDERRUN: return "OFFSET_UNDERRUN";
    case LENGTH_UNDERRUN: return "LENGTH_UNDERRUN";
    case BAD_OFFSET: return "BAD_OFFSET";
    case OUTPUT_OVERRUN: return "OUTPUT_OVERRUN";
    case TRAILING: return "TRAILING";
    case CRC: return "CRC";
    case STORAGE: return "STORAGE";
    case BAD_REQUEST: return "BAD_REQUEST";
    case TIMEOUT: return "TIMEOUT";
    case FLUSHED: return "FLUSHED";
  }
  return "UNKNOWN";
}

uint32_t crc32(const uint8_t *data, size_t size) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < size; i++) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; bit++) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
  }
  return crc ^ 0xFFFFFFFFu;
}

size_t header_size(const ChunkImage &image) {
  size_t size = kFixedHeader;
  for (const ArrayImage &array : image.arrays)
    size += kDescriptor + (array.mode == HUFFMAN ? kLengthTable : 0);
  return size;
}

std::vector<uint8_t> serialize(const ChunkImage &image) {
  size_t total = header_size(image);
  for (const ArrayImage &array : image.arrays) total += array.stream[0].size() + array.stream[1].size();

  std::vector<uint8_t> out(kFixedHeader);
  write16(&out[0], image.decoded_size);
  write16(&out[2], uint16_t(total));
  out[4] = image.flags;
  out[5] = image.reserved;
  for (int i = 0; i < 4; i++) out[6 + i] = uint8_t(image.crc >> (8 * i));

  for (const ArrayImage &array : image.arrays) {
    uint8_t descriptor[kDescriptor];
    descriptor[0] = array.mode;
    write16(&descriptor[1], array.count);
    write16(&descriptor[3], uint16_t(array.stream[0].size()));
    write16(&descriptor[5], uint16_t(array.stream[1].size()));
    out.insert(out.end(), descriptor, descriptor + kDescriptor);
    if (array.mode == HUFFMAN)
      for (int symbol = 0; symbol < 256; symbol += 2)
        out.push_back(uint8_t((array.lengths[symbol] & 15) | (array.lengths[symbol + 1] << 4)));
  }
  for (const ArrayImage &array : image.arrays)
    for (const auto &stream : array.stream) out.insert(out.end(), stream.begin(), stream.end());
  return out;
}

CanonicalCode build_code(const std::array<uint8_t, 256> &lengths) {
  CanonicalCode code;
  uint16_t count[kMaxCodeLength + 1]{};
  for (uint8_t length : lengths)
    if (length >= 1 && length <= kMaxCodeLength) count[length]++;

  uint16_t rank = 0;
  for (int length = 1; length <= kMaxCodeLength; length++) {
    code.first_rank[length] = rank;
    code.limit[length] = code.limit[length - 1] + (uint32_t(count[length]) << (kMaxCodeLength - length));
    for (int symbol = 0; symbol < 256; symbol++)
      if (lengths[symbol] == length) code.symbols[rank++] = uint8_t(symbol);
  }
  code.kraft = code.limit[kMaxCodeLength];
  return code;
}

std::array<uint16_t, 256> assign_codes(const std::array<uint8_t, 256> &lengths) {
  std::array<uint16_t, 256> codes{};
  CanonicalCode code = build_code(lengths);
  uint16_t next[kMaxCodeLength + 1];
  for (int length = 1; length <= kMaxCodeLength; length++)
    next[length] = uint16_t(code.limit[length - 1] >> (kMaxCodeLength - length));
  for (int symbol = 0; symbol < 256; symbol++)
    if (lengths[symbol] >= 1 && lengths[symbol] <= kMaxCodeLength) codes[symbol] = next[lengths[symbol]]++;
  return codes;
}

namespace {

// Decode one stream of a Huffman array into every stride-th slot of out
uint8_t decode_stream(const CanonicalCode &code, const uint8_t *bytes, size_t size, size_t symbols,
                      size_t stride, uint8_t *out) {
  const uint64_t total = uint64_t(size) * 8;
  uint64_t position = 0;
  for (size_t k = 0; k < symbols; k++) {
    uint32_t window = 0;
    for (int bit = 0; bit < kMaxCodeLength; bit++) {
      uint64_t at = position + bit;
      uint32_t value = at < total ? (bytes[at >> 3] >> (7 - (at & 7))) & 1u : 0u;
      window = (window << 1) | value;
    }
    if (window >= code.kraft) return BAD_CODE;

    int length = 1;
    while (window >= code.limit[length]) length++;
    if (position + length > total) return STREAM_OVERRUN;

    uint32_t rank = code.first_rank[length] + ((window - code.limit[length - 1]) >> (kMaxCodeLength - length));
    out[stride * k] = code.symbols[rank];
    position += length;
  }
  if (total - position >= 8) return STREAM_LEFTOVER;
  return OK;
}

}  // namespace

ParsedChunk parse_chunk(const uint8_t *data, size_t request_length) {
  ParsedChunk parsed;
  ChunkImage &image = parsed.image;
  auto fail = [&](uint8_t status) {
    parsed.status = status;
    return parsed;
  };

  // Request and size
  if (request_length < kMinRequest || request_length > kMaxCompressed) return fail(BAD_REQUEST);
  image.decoded_size = read16(data);
  if (image.decoded_size == 0 || image.decoded_size > kMaxDecoded) return fail(SIZE);

  // Header fields in header order
  const size_t compressed = read16(data + 2);
  if (compressed != request_length || compressed > kMaxCompressed) return fail(HEADER);
  image.flags = data[4];
  image.reserved = data[5];
  image.crc = uint32_t(data[6]) | uint32_t(data[7]) << 8 | uint32_t(data[8]) << 16 | uint32_t(data[9]) << 24;
  if ((image.flags & ~kCrcPresent) != 0 || image.reserved != 0) return fail(HEADER);
  if (!(image.flags & kCrcPresent) && image.crc != 0) return fail(HEADER);

  // Array descriptors
  size_t position = kFixedHeader;
  uint16_t stream_length[4][2];
  for (int a = 0; a < 4; a++) {
    ArrayImage &array = image.arrays[a];
    if (position + kDescriptor > compressed) return fail(HEADER);
    const uint8_t *descriptor = data + position;
    array.mode = descriptor[0];
    array.count = read16(descriptor + 1);
    stream_length[a][0] = read16(descriptor + 3);
    stream_length[a][1] = read16(descriptor + 5);
    if (array.mode > HUFFMAN || array.count > kMaxCount) return fail(HEADER);
    if (array.mode == RAW && (stream_length[a][0] != array.count || stream_length[a][1] != 0)) return fail(HEADER);
    if (stream_count(a) == 1 && stream_length[a][1] != 0) return fail(HEADER);
    position += kDescriptor;
    if (array.mode == HUFFMAN) {
      if (position + kLengthTable > compressed) return fail(HEADER);
      for (size_t i = 0; i < kLengthTable; i++) {
        array.lengths[2 * i] = data[position + i] & 15;
        array.lengths[2 * i + 1] = data[position + i] >> 4;
      }
      position += kLengthTable;
    }
  }
  size_t total = position;
  for (auto &lengths : stream_length) total += lengths[0] + lengths[1];
  if (total != compressed) return fail(HEADER);

  // Code tables
  CanonicalCode codes[4];
  for (int a = 0; a < 4; a++) {
    const ArrayImage &array = image.arrays[a];
    if (array.mode != HUFFMAN) continue;
    uint32_t kraft = 0;
    for (uint8_t length : array.lengths) {
      if (length > kMaxCodeLength) return fail(TABLE);
      if (length) kraft += 1u << (kMaxCodeLength - length);
    }
    if (kraft > (1u << kMaxCodeLength)) return fail(TABLE);
    codes[a] = build_code(array.lengths);
  }

  // Stream bytes in layout order
  for (int a = 0; a < 4; a++)
    for (int s = 0; s < stream_count(a); s++) {
      image.arrays[a].stream[s].assign(data + position, data + position + stream_length[a][s]);
      position += stream_length[a][s];
    }

  // Stream checks: literal 0, literal 1, token, offset, length
  for (int a : {LITERAL, TOKEN, OFFSET, LENGTH}) {
    ArrayImage &array = image.arrays[a];
    std::vector<uint8_t> &symbols = parsed.arrays.symbols[a];
    symbols.assign(array.count, 0);
    if (array.mode == RAW) {
      if (array.count) std::memcpy(symbols.data(), array.stream[0].data(), array.count);
      continue;
    }
    const int streams = stream_count(a);
    for (int s = 0; s < streams; s++) {
      size_t in_stream = streams == 1 ? array.count : s == 0 ? (array.count + 1) / 2 : array.count / 2;
      uint8_t status = decode_stream(codes[a], array.stream[s].data(), array.stream[s].size(), in_stream,
                                     size_t(streams), symbols.data() + s);
      if (status != OK) return fail(status);
    }
  }
  return parsed;
}

DecodeResult execute_tokens(const Arrays &arrays, size_t decoded_size) {
  DecodeResult result;
  std::vector<uint8_t> &out = result.bytes;
  const std::vector<uint8_t> &literals = arrays.symbols[LITERAL];
  const std::vector<uint8_t> &tokens = arrays.symbols[TOKEN];
  const std::vector<uint8_t> &offsets = arrays.symbols[OFFSET];
  const std::vector<uint8_t> &extensions = arrays.symbols[LENGTH];
  size_t literal = 0, offset = 0, extension = 0;
  out.reserve(decoded_size);

  // Nibble of 15 continues in the length array
  auto extend = [&](uint32_t &value) {
    if (value != 15) return true;
    for (;;) {
      if (extension >= extensions.size()) return false;
      uint8_t byte = extensions[extension++];
      value += byte;
      if (byte != 255) return true;
    }
  };
  auto fail = [&](uint8_t status) {
    result.status = status;
    return result;
  };

  for (size_t t = 0; t < tokens.size(); t++) {
    const bool last = t + 1 == tokens.size();

    // Literal run
    uint32_t run = tokens[t] >> 4;
    if (!extend(run)) return fail(LENGTH_UNDERRUN);
    if (run > literals.size() - literal) return fail(LITERAL_UNDERRUN);
    if (run > decoded_size - out.size()) return fail(OUTPUT_OVERRUN);
    out.insert(out.end(), literals.begin() + literal, literals.begin() + literal + run);
    literal += run;
    if (last) break;

    // Match
    if (offsets.size() - offset < 2) return fail(OFFSET_UNDERRUN);
    uint32_t distance = offsets[offset] | (offsets[offset + 1] << 8);
    offset += 2;
    if (distance == 0 || distance > out.size()) return fail(BAD_OFFSET);
    uint32_t length = tokens[t] & 15;
    if (!extend(length)) return fail(LENGTH_UNDERRUN);
    length += 4;
    if (length > decoded_size - out.size()) return fail(OUTPUT_OVERRUN);
    for (uint32_t i = 0; i < length; i++) {
      uint8_t byte = out[out.size() - distance];
      out.push_back(byte);
    }
  }

  // Trailing checks
  if (tokens.empty() || (tokens.back() & 15) != 0 || out.size() != decoded_size || literal != literals.size() ||
      offset != offsets.size() || extension != extensions.size())
    return fail(TRAILING);
  return result;
}

DecodeResult decode_chunk(const uint8_t *data, size_t request_length, const DecodeOptions &options) {
  ParsedChunk parsed = parse_chunk(data, request_length);
  if (parsed.status != OK) {
    DecodeResult result;
    result.status = parsed.status;
    return result;
  }
  DecodeResult result = execute_tokens(parsed.arrays, parsed.image.decoded_size);
  if (result.status == OK && options.check_crc && (parsed.image.flags & kCrcPresent) &&
      crc32(result.bytes.data(), result.bytes.size()) != parsed.image.crc)
    result.status = CRC;
  return result;
}

DecodeResult decode_chunk(const uint8_t *data, size_t request_length) {
  return decode_chunk(data, request_length, DecodeOptions{});
}

}  // namespace chunk
