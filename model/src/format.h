// Chunk format constants and the array-level image of a chunk
#pragma once
#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace chunk {

enum Status : uint8_t {
  OK = 0x00,
  SIZE = 0x01,
  HEADER = 0x02,
  TABLE = 0x03,
  BAD_CODE = 0x04,
  STREAM_OVERRUN = 0x05,
  STREAM_LEFTOVER = 0x06,
  LITERAL_UNDERRUN = 0x07,
  OFFSET_UNDERRUN = 0x08,
  LENGTH_UNDERRUN = 0x09,
  BAD_OFFSET = 0x0A,
  OUTPUT_OVERRUN = 0x0B,
  TRAILING = 0x0C,
  CRC = 0x0D,
  STORAGE = 0x10,
  BAD_REQUEST = 0x11,
  TIMEOUT = 0x12,
  FLUSHED = 0x13,
};

const char *status_name(uint8_t status);

constexpr size_t kMaxDecoded = 16384;
constexpr size_t kMaxCompressed = 16384;
constexpr size_t kMinRequest = 38;
constexpr size_t kMaxCount = 16384;
constexpr size_t kFixedHeader = 10;
constexpr size_t kDescriptor = 7;
constexpr size_t kLengthTable = 128;
constexpr int kMaxCodeLength = 11;
constexpr size_t kBlock = 512;
constexpr uint8_t kCrcPresent = 0x01;

enum ArrayId { LITERAL = 0, TOKEN = 1, OFFSET = 2, LENGTH = 3 };
enum Mode : uint8_t { RAW = 0, HUFFMAN = 1 };

// Only the literal array has a second stream
inline int stream_count(int array) { return array == LITERAL ? 2 : 1; }

struct ArrayImage {
  uint8_t mode = RAW;
  uint16_t count = 0;
  std::array<uint8_t, 256> lengths{};
  std::vector<uint8_t> stream[2];
};

struct ChunkImage {
  uint16_t decoded_size = 0;
  uint8_t flags = 0;
  uint8_t reserved = 0;
  uint32_t crc = 0;
  ArrayImage arrays[4];
};

// Symbols of the four arrays in array order
struct Arrays {
  std::vector<uint8_t> symbols[4];
};

size_t header_size(const ChunkImage &image);
std::vector<uint8_t> serialize(const ChunkImage &image);

uint32_t crc32(const uint8_t *data, size_t size);

inline uint16_t read16(const uint8_t *p) { return uint16_t(p[0] | (p[1] << 8)); }
inline void write16(uint8_t *p, uint16_t v) {
  p[0] = uint8_t(v);
  p[1] = uint8_t(v >> 8);
}

}  // namespace chunk
