// Hold queue and converter testbench driver

#include <cstdio>
#include <cstdint>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb_number.h"
#include "verilated.h"

namespace {

struct Piece {
  unsigned kind, first, last, sep, len, err_syntax, err_bson, has_nul;
  uint32_t data[8];
  unsigned enc;
  uint64_t value;
  unsigned beyond;
  unsigned soft;
  std::string text;
  uint64_t accepted;
};

void parse_word(const std::string& hex, uint32_t* words, int count) {
  for (int w = 0; w < count; w++) {
    size_t end = hex.size() - 8 * w;
    words[w] = static_cast<uint32_t>(std::stoul(hex.substr(end - 8, 8), nullptr, 16));
  }
}

std::vector<Piece> read_pieces(const std::string& path, bool expected, bool eco2 = false) {
  std::vector<Piece> pieces;
  std::ifstream file(path);
  std::string line;
  while (std::getline(file, line)) {
    if (line.empty()) continue;
    std::istringstream fields(line);
    Piece p{};
    std::string data;
    fields >> p.kind >> p.first >> p.last >> p.sep >> p.len >> p.err_syntax >> p.err_bson >> p.has_nul >> data;
    parse_word(data, p.data, 8);
    if (expected) {
      std::string value;
      fields >> p.enc >> value >> p.beyond;
      if (eco2) fields >> p.soft;
      fields >> p.text;
      p.value = std::stoull(value, nullptr, 16);
    }
    pieces.push_back(p);
  }
  return pieces;
}

std::vector<std::vector<uint32_t>> read_table(const std::string& path) {
  std::vector<std::vector<uint32_t>> entries;
  std::ifstream file(path);
  std::string line;
  while (std::getline(file, line)) {
    if (line.size() < 32) continue;
    std::vector<uint32_t> words(4);
    parse_word(line.substr(0, 32), words.data(), 4);
    entries.push_back(words);
  }
  return entries;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 5) {
    std::fprintf(stderr, "usage: %s TABLE PIECES EXPECT MODE [SEED]\n", argv[0]);
    return 2;
  }
  std::string mode = argv[4];
  unsigned seed = argc > 5 ? static_cast<unsigned>(std::atoi(argv[5])) : 1;
  bool eco2 = false;
  for (int i = 5; i < argc; i++) eco2 |= std::strcmp(argv[i], "+eco=2") == 0;
  bool rate = mode == "rate";
  bool stream = mode == "stream" || mode == "pairs" || rate;
  bool stall_free = mode == "stream" || rate;
  std::mt19937 rng(seed);

  auto table = read_table(argv[1]);
  auto pieces = read_pieces(argv[2], false);
  auto expect = read_pieces(argv[3], true, eco2);
  if (table.size() != 768 || pieces.empty() || pieces.size() != expect.size()) {
    std::printf("tb: bad inputs (%zu table lines, %zu pieces, %zu expected)\n", table.size(), pieces.size(),
                expect.size());
    std::printf("number: 0 passed, 1 failed\n");
    return 1;
  }

  Vtb_number dut;
  uint64_t cycle = 0;
  auto tick = [&]() {
    dut.clk = 1;
    dut.eval();
    dut.clk = 0;
    dut.eval();
    cycle++;
  };

  // Reset
  dut.clk = 0;
  dut.rst = 1;
  dut.in_valid = 0;
  dut.out_ready = 0;
  dut.table_we = 0;
  dut.eval();
  for (int i = 0; i < 4; i++) tick();
  dut.rst = 0;
  tick();

  // Load the table through the write port
  std::printf("tb: loading %zu table entries\n", table.size());
  for (size_t i = 0; i < table.size(); i++) {
    dut.table_we = 1;
    dut.table_index = static_cast<uint16_t>(i);
    for (int w = 0; w < 4; w++) dut.table_data[w] = table[i][w];
    tick();
  }
  dut.table_we = 0;
  tick();
  tick();

  std::printf("tb: playing %zu pieces, mode %s%s\n", pieces.size(), mode.c_str(), eco2 ? ", ECO 2" : "");
  size_t next_in = 0;
  size_t next_out = 0;
  unsigned offered = 0;
  uint64_t passed = 0;
  uint64_t failed = 0;
  uint64_t stalls = 0;
  uint64_t refused = 0;
  uint64_t mismatched = 0;
  uint64_t max_latency = 0;
  uint64_t late = 0;
  uint64_t start = cycle;
  uint64_t idle_cycles = 0;
  uint64_t first_out = 0;
  uint64_t last_out = 0;
  uint64_t bad_groups = 0;
  uint64_t full_groups = 0;
  uint64_t double_long = 0;
  uint64_t later[3] = {0, 0, 0};
  uint64_t number_lane[3] = {0, 0, 0};

  // Match soft_int64 to the conversions of integers beyond int64 (ECO 2). Each one raises it for the
  // cycle in which its binary64 result returns, 10 cycles after its piece is taken, or up to 12 when
  // it waited for the binary64 lane.
  std::deque<size_t> soft_due;
  uint64_t soft_cycles = 0;
  uint64_t soft_matched = 0;
  uint64_t soft_missed = 0;
  uint64_t soft_extra = 0;
  auto check_soft = [&]() {
    if (!eco2) return;
    while (!soft_due.empty() && cycle > pieces[soft_due.front()].accepted + 12) {
      size_t index = soft_due.front();
      if (++soft_missed <= 10) {
        std::printf("tb: piece %zu (%s) taken in cycle %lu, no soft_int64 in cycles %lu to %lu\n", index,
                    expect[index].text.c_str(), (unsigned long)pieces[index].accepted,
                    (unsigned long)(pieces[index].accepted + 10), (unsigned long)(pieces[index].accepted + 12));
      }
      soft_due.pop_front();
    }
    if (!dut.soft_int64) return;
    soft_cycles++;
    if (!soft_due.empty() && cycle >= pieces[soft_due.front()].accepted + 10) {
      soft_due.pop_front();
      soft_matched++;
    } else if (++soft_extra <= 10) {
      std::printf("tb: soft_int64 in cycle %lu with no conversion due\n", (unsigned long)cycle);
    }
  };

  while (next_out < expect.size()) {
    // Offer up to three pieces, at most two of them first pieces; an offer holds until it is taken
    if (offered == 0 && next_in < pieces.size()) {
      unsigned want = stream ? 3 : (rng() % 4 == 0 ? 0 : 1 + rng() % 3);
      want = static_cast<unsigned>(std::min<size_t>(want, pieces.size() - next_in));
      unsigned firsts = 0;
      offered = 0;
      while (offered < want) {
        firsts += pieces[next_in + offered].first;
        if (firsts > 2) break;
        offered++;
      }
    }
    dut.in_valid = (1u << offered) - 1;
    for (unsigned l = 0; l < 3; l++) {
      const Piece& p = pieces[std::min(next_in + l, pieces.size() - 1)];
      unsigned shift = 3 * l;
      dut.in_kind = (dut.in_kind & ~(7u << shift)) | (p.kind << shift);
      dut.in_first = (dut.in_first & ~(1u << l)) | (p.first << l);
      dut.in_last = (dut.in_last & ~(1u << l)) | (p.last << l);
      dut.in_sep = (dut.in_sep & ~(3u << (2 * l))) | (p.sep << (2 * l));
      dut.in_len = (dut.in_len & ~(63u << (6 * l))) | (p.len << (6 * l));
      dut.in_err_syntax = (dut.in_err_syntax & ~(1u << l)) | (p.err_syntax << l);
      dut.in_err_bson = (dut.in_err_bson & ~(1u << l)) | (p.err_bson << l);
      dut.in_has_nul = (dut.in_has_nul & ~(1u << l)) | (p.has_nul << l);
      for (int w = 0; w < 8; w++) dut.in_data[8 * l + w] = p.data[w];
    }
    dut.out_ready = stream ? 1 : (rng() % 10 < 7);
    dut.eval();

    if (dut.request_refused) refused++;
    if (dut.group_mismatch) mismatched++;
    check_soft();
    bool accept = (dut.in_valid & 1) && dut.in_ready;
    if (offered && !dut.in_ready && cycle - start > 4) stalls++;
    bool take = (dut.out_valid & 1) && dut.out_ready;

    // Check the pieces released this cycle, and the lane rules of the group
    if (take) {
      unsigned valid = dut.out_valid;
      unsigned firsts = 0;
      for (unsigned l = 0; l < 3; l++) firsts += ((valid & dut.out_first) >> l) & 1;
      if ((valid != 1 && valid != 3 && valid != 7) || firsts > 2) {
        if (++bad_groups <= 10) {
          std::printf("tb: cycle %lu releases lanes %x with %u first pieces\n", (unsigned long)cycle, valid, firsts);
        }
        failed++;
      }
      if (first_out == 0) first_out = cycle;
      last_out = cycle;
      for (unsigned l = 0; l < 3; l++) {
        if (!((dut.out_valid >> l) & 1)) continue;
        if (next_out >= expect.size()) {
          std::printf("tb: extra piece at cycle %lu\n", (unsigned long)cycle);
          failed++;
          continue;
        }
        const Piece& e = expect[next_out];
        bool ok = true;
        ok &= ((dut.out_kind >> (3 * l)) & 7) == e.kind;
        ok &= ((dut.out_first >> l) & 1) == e.first;
        ok &= ((dut.out_last >> l) & 1) == e.last;
        ok &= ((dut.out_sep >> (2 * l)) & 3) == e.sep;
        ok &= ((dut.out_len >> (6 * l)) & 63) == e.len;
        ok &= ((dut.out_err_syntax >> l) & 1) == e.err_syntax;
        ok &= ((dut.out_err_bson >> l) & 1) == e.err_bson;
        ok &= ((dut.out_has_nul >> l) & 1) == e.has_nul;
        for (int w = 0; w < 8; w++) ok &= dut.out_data[8 * l + w] == e.data[w];
        unsigned enc = (dut.out_enc >> (2 * l)) & 3;
        uint64_t value = (static_cast<uint64_t>(dut.out_value[2 * l + 1]) << 32) | dut.out_value[2 * l];
        unsigned beyond = (dut.out_beyond >> l) & 1;
        if (e.kind == 5) {
          ok &= enc == e.enc && value == e.value && beyond == e.beyond;
          uint64_t latency = cycle - pieces[next_out].accepted;
          if (latency > max_latency) max_latency = latency;
          if (stream && latency > 14) late++;
        }
        if (ok) {
          passed++;
        } else {
          failed++;
          if (failed <= 20) {
            std::printf("tb: piece %zu (%s) got enc %u value %016lx beyond %u err %u, expected enc %u value %016lx "
                        "beyond %u err %u\n", next_out, e.text.c_str(), enc, (unsigned long)value, beyond,
                        (dut.out_err_syntax >> l) & 1, e.enc, (unsigned long)e.value, e.beyond, e.err_syntax);
          }
        }
        next_out++;
      }
    }
    if (accept) {
      unsigned long_ends = 0;
      full_groups += offered == 3;
      for (unsigned l = 0; l < offered; l++) {
        const Piece& p = pieces[next_in + l];
        later[l] += !p.first;
        number_lane[l] += p.kind == 5 && p.first && p.last;
        long_ends += p.kind == 5 && p.last && !p.first;
      }
      double_long += long_ends == 2;
      for (unsigned l = 0; l < offered; l++) {
        pieces[next_in + l].accepted = cycle;
        if (expect[next_in + l].soft) soft_due.push_back(next_in + l);
      }
      next_in += offered;
      offered = 0;
    }
    tick();
    if (!take && !accept) idle_cycles++;
    if (idle_cycles > 10000) {
      std::printf("tb: no progress, %zu of %zu pieces out\n", next_out, expect.size());
      failed++;
      break;
    }
    if (take || accept) idle_cycles = 0;
    if (next_out % 20000 == 0 && take) std::printf("tb: %zu pieces checked\n", next_out);
  }

  // Let the engine drain and fall idle
  for (int i = 0; i < 20; i++) {
    tick();
    check_soft();
  }
  if (dut.busy_hold || dut.busy_number) {
    std::printf("tb: still busy after the stream\n");
    failed++;
  }
  if (mismatched) {
    std::printf("tb: %lu released groups carry a decode that does not match their pieces\n",
                (unsigned long)mismatched);
    failed++;
  }
  if (refused) {
    std::printf("tb: %lu requests met a converter that was not ready\n", (unsigned long)refused);
    failed++;
  }
  if (dut.soft_int64) {
    std::printf("tb: soft_int64 is set\n");
    failed++;
  }
  if (eco2) {
    soft_missed += soft_due.size();
    std::printf("tb: soft_int64 high in %lu cycles, %lu of %lu conversions matched, %lu missed, %lu unexpected\n",
                (unsigned long)soft_cycles, (unsigned long)soft_matched,
                (unsigned long)(soft_matched + soft_missed), (unsigned long)soft_missed,
                (unsigned long)soft_extra);
    failed += soft_missed + soft_extra;
  }
  std::printf("tb: %lu groups of three, later pieces in lanes 0 to 2: %lu %lu %lu, one-piece numbers %lu %lu %lu, "
              "%lu groups end two long numbers\n", (unsigned long)full_groups, (unsigned long)later[0],
              (unsigned long)later[1], (unsigned long)later[2], (unsigned long)number_lane[0],
              (unsigned long)number_lane[1], (unsigned long)number_lane[2], (unsigned long)double_long);
  std::printf("tb: %lu cycles, largest number latency %lu cycles\n", (unsigned long)(cycle - start),
              (unsigned long)max_latency);
  if (stream) {
    std::printf("tb: %lu input stall cycles, %lu numbers over 14 cycles\n", (unsigned long)stalls,
                (unsigned long)late);
    if ((stall_free && stalls) || late) failed++;
  }
  if (rate) {
    // Three pieces a cycle from the first release to the last, give or take one cycle
    uint64_t span = last_out - first_out + 1;
    uint64_t bound = (expect.size() + 2) / 3 + 1;
    std::printf("tb: %zu pieces released in %lu cycles, %.3f pieces a cycle, bound %lu cycles\n", expect.size(),
                (unsigned long)span, static_cast<double>(expect.size()) / static_cast<double>(span),
                (unsigned long)bound);
    if (span > bound) failed++;
  }
  std::printf("number: %lu passed, %lu failed\n", (unsigned long)passed, (unsigned long)failed);
  return failed ? 1 : 0;
}
