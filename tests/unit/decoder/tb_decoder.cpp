#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb_decoder.h"
#include "verilated.h"

namespace {

Vtb_decoder* top = nullptr;
long long cycle_count = 0;
long long conflicts = 0;
long long mismatches = 0;
long long first_mismatch = 0;
long long enabled_clocks = 0;
unsigned receiving = 0;

struct Reader {
    std::vector<unsigned> words;
    unsigned total = 0;
    bool waiting = false;
    bool complete = false;
    int patience = 0;
} reader;

// read the head frame in the background, one halfword at a time
void reader_cycle() {
    if (reader.waiting) {
        if (top->rd_valid) {
            reader.waiting = false;
            reader.words.push_back(top->rd_data);
            if (reader.words.size() == 2) {
                reader.total = 5 + (reader.words[1] + 1) / 2;
            }
            if (reader.total && reader.words.size() == reader.total) {
                reader.complete = true;
            }
        }
        return;
    }
    if (!reader.complete && top->frame_count != 0) {
        unsigned bank = (reader.words.size() >> 1) & 3;
        bool aimed = top->write_next && top->write_next_bank == bank;
        if (aimed || ++reader.patience > 300) {
            top->rd_req = 1;
            reader.waiting = true;
            reader.patience = 0;
        }
    }
}

void tick() {
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();
    cycle_count++;
    if (top->bank_conflict) {
        conflicts++;
    }
    if (top->gate_mismatch) {
        if (mismatches == 0) {
            first_mismatch = cycle_count;
        }
        mismatches++;
    }
    enabled_clocks += __builtin_popcount(top->clock_enable);
    top->chip_valid = 0;
    top->flag_valid = 0;
    top->rd_req = 0;
    top->pop = 0;
    top->counters_clear = 0;
    reader_cycle();
}

void wait_cycles(int count) {
    for (int index = 0; index < count; index++) {
        tick();
    }
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 3) {
        std::fprintf(stderr, "usage: tb_decoder STIMULUS OUTPUT\n");
        return 2;
    }
    std::ifstream stimulus(argv[1]);
    if (!stimulus) {
        std::fprintf(stderr, "cannot read %s\n", argv[1]);
        return 2;
    }
    std::FILE* output = std::fopen(argv[2], "w");
    if (!output) {
        std::fprintf(stderr, "cannot write %s\n", argv[2]);
        return 2;
    }

    top = new Vtb_decoder;
    top->rst_n = 0;
    top->clk = 0;
    wait_cycles(5);
    top->rst_n = 1;
    wait_cycles(5);

    unsigned seed = 1;
    std::string line;
    while (std::getline(stimulus, line)) {
        std::istringstream fields(line);
        std::string kind;
        fields >> kind;
        if (kind == "R") {
            unsigned value[13];
            for (unsigned& field : value) {
                fields >> field;
            }
            top->chip_valid = 1;
            top->chip_channel = value[0];
            top->chip_phase = value[1];
            top->chip_tc = value[2];
            top->chip_s_step = value[3];
            top->chip_s_phase = value[4];
            top->chip_s = value[5];
            top->flag_valid = value[6];
            top->flag_channel = value[7];
            top->flag_phase = value[8];
            top->flag_mode = value[9];
            top->flag_score = value[10];
            top->flag_rssi = value[11];
            top->flag_time = value[12];
            seed = seed * 1103515245u + 12345u;
            int gap = ((seed >> 16) & 7) == 0 ? 8 + ((seed >> 20) & 3) : 8;
            wait_cycles(gap);

            // the receiving mask has settled before the next record
            if (top->rx_channels != receiving) {
                receiving = top->rx_channels;
                std::fprintf(output, "M %08x\n", receiving);
            }
        } else if (kind == "P") {
            wait_cycles(24);
            if (top->frame_count != 0) {
                long long limit = cycle_count + 100000;
                while (!reader.complete) {
                    if (cycle_count > limit) {
                        std::fprintf(stderr, "frame read timed out\n");
                        return 1;
                    }
                    tick();
                }
                std::fprintf(output, "F");
                for (unsigned word : reader.words) {
                    std::fprintf(output, " %04x", word);
                }
                std::fprintf(output, "\n");
            }
            top->pop = 1;
            wait_cycles(8);
            reader = Reader();
        } else if (kind == "K") {
            wait_cycles(24);
            std::fprintf(output, "K %u %u %u %x %u\n", top->flag_drops, top->store_drops,
                         top->crc_errors, top->busy, top->frame_count);
        } else if (kind == "Z") {
            // the next line acts in the first cycle after the reset ends
            top->rst_n = 0;
            wait_cycles(3);
            top->rst_n = 1;
            reader = Reader();
        } else if (kind == "Q") {
            top->rd_req = 1;
            long long limit = cycle_count + 100;
            do {
                tick();
                if (cycle_count > limit) {
                    std::fprintf(stderr, "read after reset timed out\n");
                    return 1;
                }
            } while (!top->rd_valid);
            std::fprintf(output, "Q %04x\n", top->rd_data);
        } else if (kind == "X") {
            top->counters_clear = 1;
            wait_cycles(1);
        }
    }
    std::fclose(output);
    std::printf("cycles %lld, host reads held by a write %lld, decoder clocks on %.1f%%\n", cycle_count,
                conflicts, 100.0 * enabled_clocks / (cycle_count * NUM_DECODERS));
    top->final();
    delete top;
    if (mismatches) {
        std::fprintf(stderr, "gated and open pools differ in %lld cycles, first at cycle %lld\n",
                     mismatches, first_mismatch);
        return 1;
    }
    return 0;
}
