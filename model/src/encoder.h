// Chunk encoder: LZ parse, length-limited canonical Huffman, array coding
#pragma once
#include "format.h"

namespace chunk {

enum class Coding { AUTO, RAW, HUFFMAN };

struct EncodeOptions {
  bool no_match = false;
  uint32_t max_offset = 65535;
  bool crc_present = false;
  Coding coding[4] = {Coding::AUTO, Coding::AUTO, Coding::AUTO, Coding::AUTO};
  int chain_depth = 64;
};

// One token: a literal run, then a match unless match_length is zero (last token)
void append_token(Arrays &arrays, const uint8_t *literals, size_t literal_count, uint32_t offset,
                  uint32_t match_length);

std::array<uint8_t, 256> huffman_lengths(const std::array<uint32_t, 256> &frequency, int limit = kMaxCodeLength);

ArrayImage encode_raw(const std::vector<uint8_t> &symbols);
// Symbols alternate between the streams when there are two. A symbol index of
// bad_code_at is written as eleven one bits instead of its code.
ArrayImage encode_huffman(const std::vector<uint8_t> &symbols, const std::array<uint8_t, 256> &lengths,
                          int streams, long bad_code_at = -1);
ArrayImage encode_array(const std::vector<uint8_t> &symbols, Coding coding, int streams);

ChunkImage build_image(const Arrays &arrays, size_t decoded_size, const EncodeOptions &options,
                       const uint8_t *decoded = nullptr);
Arrays lz_parse(const uint8_t *input, size_t size, const EncodeOptions &options);

struct EncodedChunk {
  std::vector<uint8_t> bytes;
  size_t consumed = 0;  // input bytes the chunk holds, fewer than asked when it would not fit
};
EncodedChunk encode_chunk(const uint8_t *input, size_t size, const EncodeOptions &options = EncodeOptions{});

}  // namespace chunk
