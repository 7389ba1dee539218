// Front-end testbench harness: plays packets, records pieces

#include <cstdio>
#include <cstdlib>
#include <cstdint>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>
#include <random>
#include "Vfront_tb.h"
#include "verilated.h"

struct Packet {
  int fault_beat;
  std::vector<uint8_t> bytes;
};

static std::vector<Packet> read_packets(const char *path) {
  std::vector<Packet> packets;
  std::ifstream in(path);
  std::string line;
  while (std::getline(in, line)) {
    if (line.empty()) continue;
    std::istringstream fields(line);
    Packet packet;
    std::string hex;
    fields >> packet.fault_beat >> hex;
    if (hex == "-") hex.clear();
    for (size_t i = 0; i + 1 < hex.size(); i += 2) {
      packet.bytes.push_back((uint8_t)strtoul(hex.substr(i, 2).c_str(), nullptr, 16));
    }
    packets.push_back(packet);
  }
  return packets;
}

int main(int argc, char **argv) {
  if (argc < 7) {
    fprintf(stderr, "usage: %s IN OUT SEED GAP_PERCENT STALL_PERCENT LONG_STALL\n", argv[0]);
    return 2;
  }
  Verilated::commandArgs(argc, argv);
  std::vector<Packet> packets = read_packets(argv[1]);
  FILE *out = fopen(argv[2], "w");
  std::mt19937 random(atoi(argv[3]));
  int gap_percent = atoi(argv[4]);
  int stall_percent = atoi(argv[5]);
  int long_stall = atoi(argv[6]);

  Vfront_tb *dut = new Vfront_tb;
  dut->clk = 0;
  dut->rst = 1;
  dut->enable = 0;
  dut->s_tvalid = 0;
  dut->piece_ready = 0;

  auto tick = [&]() {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
  };

  for (int i = 0; i < 8; i++) tick();
  if (dut->s_tready) {
    fprintf(out, "ERROR tready high in reset\n");
  }
  dut->rst = 0;
  dut->enable = 1;

  size_t packet_index = 0;
  size_t beat_index = 0;
  long cycle = 0;
  long first_beat = -1;
  long last_piece = 0;
  long pieces = 0;
  long ends = 0;
  long max_idle = 200000;
  long idle = 0;
  long stall_left = 0;
  long store_peak = 0;
  long steps = 0;
  const int lanes = (int)(sizeof(dut->len) / sizeof(dut->len[0]));

  while (packet_index < packets.size() || dut->busy || idle < 20) {
    // Present a beat
    bool present = packet_index < packets.size() && (int)(random() % 100) >= gap_percent;
    if (present) {
      Packet &packet = packets[packet_index];
      size_t beats = (packet.bytes.size() + 31) / 32;
      if (beats == 0) beats = 1;
      bool last = beat_index + 1 == beats;
      uint32_t keep = 0xFFFFFFFFu;
      for (int lane = 0; lane < 32; lane++) {
        size_t at = beat_index * 32 + lane;
        uint8_t value = at < packet.bytes.size() ? packet.bytes[at] : 0x20;
        if (last && at >= packet.bytes.size()) {
          keep &= ~(1u << lane);
          value = 0x20;
        }
        ((uint8_t *)dut->s_tdata.data())[lane] = value;
      }
      if ((int)beat_index == packet.fault_beat) {
        keep = last ? (keep ^ 0x2u) : 0xFFFFFFDFu;
      }
      dut->s_tkeep = keep;
      dut->s_tlast = last;
      dut->s_tvalid = 1;
    } else {
      dut->s_tvalid = 0;
    }

    // Stall the output now and then
    if (stall_left > 0) {
      stall_left--;
      dut->piece_ready = 0;
    } else if (long_stall > 0 && (random() % 1000) == 0) {
      stall_left = long_stall;
      dut->piece_ready = 0;
    } else {
      dut->piece_ready = (int)(random() % 100) >= stall_percent;
    }

    dut->clk = 0;
    dut->eval();

    bool accepted = dut->s_tvalid && dut->s_tready;
    bool taken = dut->piece_ready;
    uint8_t valid = dut->piece_valid;
    if (taken && valid) {
      int firsts = 0;
      steps++;
      if ((valid & (valid + 1)) != 0) fprintf(out, "ERROR valid lanes %x not contiguous from lane 0\n", valid);
      for (int lane = 0; lane < lanes; lane++) {
        if (!(valid >> lane & 1)) continue;
        fprintf(out, "%d %d %d %d %d %d %d %d ", dut->kind[lane], dut->first_last[lane] >> 1,
                dut->first_last[lane] & 1, dut->piece_sep[lane], dut->len[lane],
                dut->flags[lane] >> 2 & 1, dut->flags[lane] >> 1 & 1, dut->flags[lane] & 1);
        const uint8_t *bytes = (const uint8_t *)dut->data[lane].data();
        for (int i = 0; i < dut->len[lane]; i++) fprintf(out, "%02x", bytes[i]);
        if (dut->len[lane] == 0) fprintf(out, "-");
        fprintf(out, "\n");
        pieces++;
        firsts += dut->first_last[lane] >> 1;
        if (dut->kind[lane] == 7) ends++;
        last_piece = cycle;
      }
      if (firsts > 2) fprintf(out, "ERROR %d first pieces in one step\n", firsts);
    }

    dut->clk = 1;
    dut->eval();
    cycle++;

    if (accepted) {
      if (first_beat < 0) first_beat = cycle;
      Packet &packet = packets[packet_index];
      size_t beats = (packet.bytes.size() + 31) / 32;
      if (beats == 0) beats = 1;
      beat_index++;
      if (beat_index == beats) {
        beat_index = 0;
        packet_index++;
      }
    }
    if ((long)dut->stored_words > store_peak) store_peak = dut->stored_words;
    idle = (packet_index >= packets.size() && !dut->busy) ? idle + 1 : 0;
    if (cycle > max_idle * 50) {
      fprintf(out, "ERROR timeout\n");
      break;
    }
  }
  if (dut->token_fault) fprintf(out, "ERROR scanner step with a lane gap or more than two first pieces\n");
  printf("cycles %ld first_beat %ld last_piece %ld pieces %ld steps %ld ends %ld store_peak %ld\n", cycle, first_beat,
         last_piece, pieces, steps, ends, store_peak);
  fclose(out);
  delete dut;
  return 0;
}
