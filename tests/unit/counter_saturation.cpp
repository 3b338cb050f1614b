// ============================================================================
// counter_saturation.cpp
// Unit bench of the status counters of kvc_register_file at saturation
// ============================================================================
//
// Drives the register file of release 1.1 (eco/rtl.patch applied) alone, with
// all five counter events held, and reads the counters through the access
// port. Every read is compared with a cycle model of the interface
// (doc/interface.rst, status registers): an event is registered once before it
// counts, a counter stops at 0xFFFFFFFF, any write to its address clears it
// and the event that meets the write is lost, a read does not clear, and the
// core reset clears all.
//
//   +mode=preload  each counter is set just below 2^8, 2^16, 2^24, 2^31 and
//                  2^32 - 1 in turn (the bench writes the register state
//                  through Verilator's public access), seconds
//   +mode=full     no preload: the events are held for 2^32 + 2,000 cycles
//                  from the reset, about 17 minutes
//
// The last line is COUNTER SATURATION PASS or COUNTER SATURATION FAIL.

#include "Vkvc_register_file.h"
#include "Vkvc_register_file___024root.h"
#include "verilated.h"

#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <string>

namespace {

constexpr int      kCounters = 5;
constexpr uint32_t kMax      = 0xFFFFFFFFu;
// Byte addresses: DROPPED_WRITES, READ_ERRORS, DMA_ERRORS, WRITE_HOLDS,
// READ_HOLDS
constexpr uint32_t kAddress[kCounters] = {0x408, 0x40C, 0x410, 0x414, 0x418};
const char* const  kName[kCounters]    = {"DROPPED_WRITES", "READ_ERRORS", "DMA_ERRORS", "WRITE_HOLDS",
                                          "READ_HOLDS"};
constexpr uint32_t kUnmapped = 0x41C;

Vkvc_register_file* dut;
uint64_t            cycle;
int                 failures;

// Model state
uint32_t model_counter[kCounters];
bool     model_event[kCounters];   // the registered events
bool     event_input[kCounters];   // what the bench drives

void fail(const std::string& text) {
    std::printf("ERROR cycle %llu: %s\n", static_cast<unsigned long long>(cycle), text.c_str());
    failures++;
}

void drive_events() {
    dut->dropped_write_event = event_input[0];
    dut->read_error_event    = event_input[1];
    dut->dma_error_event     = event_input[2];
    dut->write_hold_event    = event_input[3];
    dut->read_hold_event     = event_input[4];
}

// One rising edge of clk. clear_mask names the counters that a write clears at
// this edge; the model takes the same edge.
void edge(int clear_mask = 0) {
    drive_events();
    dut->clk = 1;
    dut->eval();
    for (int index = 0; index < kCounters; index++) {
        if (!dut->rst_n) {
            model_counter[index] = 0;
        } else if (clear_mask & (1 << index)) {
            model_counter[index] = 0;
        } else if (model_event[index] && model_counter[index] != kMax) {
            model_counter[index]++;
        }
        model_event[index] = dut->rst_n ? event_input[index] : false;
    }
    dut->clk = 0;
    dut->eval();
    cycle++;
}

// Idle cycles; with the events held, the model counts them
void run(uint64_t cycles) {
    for (uint64_t count = 0; count < cycles; count++) edge();
}

// Runs until every counter whose event is held is within `below` of `target`
void run_to(uint32_t target, uint32_t below) {
    while (model_counter[4] < target - below) edge();
}

int counter_of(uint32_t address) {
    for (int index = 0; index < kCounters; index++) {
        if (kAddress[index] == address) return index;
    }
    return -1;
}

// One access through the bridge port: valid is raised, the access starts on
// the next edge (the register file is idle), done comes with that edge, and
// valid falls for one edge.
uint32_t access(uint32_t address, bool write, uint32_t wdata, bool expect_error = false) {
    int      index    = counter_of(address);
    uint32_t expected = (!write && index >= 0) ? model_counter[index] : 0;
    dut->access_valid = 1;
    dut->access_addr  = address;
    dut->access_write = write;
    dut->access_wdata = wdata;
    edge((write && index >= 0) ? (1 << index) : 0);
    if (!dut->access_done) fail("access to " + std::to_string(address) + " not done in one cycle");
    uint32_t value = dut->access_rdata;
    if (static_cast<bool>(dut->access_error) != expect_error) {
        char text[160];
        std::snprintf(text, sizeof text, "access to 0x%03X: error %d, expected %d", address, dut->access_error,
                      expect_error);
        fail(text);
    }
    if (!write && !expect_error && value != expected) {
        char text[160];
        std::snprintf(text, sizeof text, "%s read 0x%08X, expected 0x%08X", index >= 0 ? kName[index] : "register",
                      value, expected);
        fail(text);
    }
    dut->access_valid = 0;
    edge();
    return value;
}

uint32_t read_counter(int index) { return access(kAddress[index], false, 0); }

void check_all(uint32_t value, const char* label) {
    for (int index = 0; index < kCounters; index++) {
        uint32_t read = read_counter(index);
        if (read != value) {
            char text[160];
            std::snprintf(text, sizeof text, "%s: %s is 0x%08X, expected 0x%08X", label, kName[index], read, value);
            fail(text);
        }
    }
}

void reset(int cycles) {
    dut->rst_n = 0;
    run(cycles);
    dut->rst_n = 1;
}

void hold_events(bool value) {
    for (int index = 0; index < kCounters; index++) event_input[index] = value;
}

// Sets every counter to `value` between two edges, in the register file and
// the model alike. The saturation flag stays clear, as it is below 2^32 - 1.
void preload(uint32_t value) {
    for (int index = 0; index < kCounters; index++) {
        dut->rootp->kvc_register_file__DOT__counter[index] = value;
        model_counter[index]                               = value;
    }
    dut->eval();
}

// Reads READ_HOLDS on every access slot from a few counts below `boundary`, a
// carry into a higher byte or bit 31, to a few above it, then every counter
void cross(uint32_t boundary, bool preloaded) {
    if (preloaded) {
        preload(boundary - 12);
    } else {
        run_to(boundary, 12);
    }
    for (int read = 0; read < 12; read++) read_counter(4);
    for (int index = 0; index < kCounters; index++) read_counter(index);
    std::printf("crossed 0x%08X at cycle %llu: READ_HOLDS 0x%08X\n", boundary, static_cast<unsigned long long>(cycle),
                model_counter[4]);
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    const char* mode_arg = Verilated::commandArgsPlusMatch("mode=");
    std::string mode     = (mode_arg && *mode_arg) ? std::string(mode_arg).substr(6) : "";
    if (mode != "preload" && mode != "full") {
        std::printf("usage: +mode=preload or +mode=full\nCOUNTER SATURATION FAIL\n");
        return 1;
    }
    bool preloaded = (mode == "preload");
    auto start     = std::chrono::steady_clock::now();

    dut        = new Vkvc_register_file;
    dut->clk   = 0;
    dut->rst_n = 0;
    dut->eval();
    hold_events(false);
    reset(4);
    check_all(0, "after reset");
    access(kUnmapped, false, 0, true);

    // Every counter counts from here on, one count per cycle
    hold_events(true);
    run(100);
    for (uint32_t boundary : {0x100u, 0x10000u, 0x1000000u, 0x80000000u}) {
        if (!preloaded) {
            auto elapsed = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
            std::printf("counting toward 0x%08X, %.0f s so far\n", boundary, elapsed);
            std::fflush(stdout);
        }
        cross(boundary, preloaded);
    }

    // Saturation: the last counts below 2^32 - 1, then 2,000 held cycles more
    if (preloaded) {
        preload(kMax - 30);
    } else {
        run_to(kMax, 30);
    }
    for (int read = 0; read < 20; read++) read_counter(4);
    run(2000);
    check_all(kMax, "held past saturation");
    check_all(kMax, "read again");

    // A clearing write that meets an event: that event is lost, and the count
    // goes on from 0. Any data clears.
    access(0x418, true, 0xFFFFFFFF);
    for (int read = 0; read < 4; read++) read_counter(4);
    for (int index = 0; index < 4; index++) {
        if (read_counter(index) != kMax) fail(std::string(kName[index]) + " left saturation on READ_HOLDS's write");
    }
    access(0x414, true, 0x0);
    read_counter(3);
    if (read_counter(4) == 0) fail("READ_HOLDS did not count again after its clearing write");

    // Without its event a counter holds
    event_input[4] = false;
    run(10);
    uint32_t held = read_counter(4);
    run(100);
    if (read_counter(4) != held) fail("READ_HOLDS moved without its event");

    // The core reset clears a saturated counter
    reset(2);
    hold_events(false);
    run(2);
    check_all(0, "after the core reset");

    auto seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    std::printf("mode %s: %llu cycles in %.1f s, %d errors\n", mode.c_str(), static_cast<unsigned long long>(cycle),
                seconds, failures);
    std::printf(failures ? "COUNTER SATURATION FAIL\n" : "COUNTER SATURATION PASS\n");
    delete dut;
    return failures ? 1 : 0;
}
