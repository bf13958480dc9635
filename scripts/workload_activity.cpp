#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "svdpi.h"
#include "verilated.h"

namespace {

struct Recorder {
    double from_ns = 0.0;
    double to_ns = 0.0;
    double bin_ns = 0.0;
    size_t bins = 0;
    size_t words = 0;
    std::string out;
    std::vector<std::string> names;
    std::vector<std::string> kinds;
    std::vector<std::vector<uint64_t>> bits;
    bool ready = false;
    bool written = false;
};

Recorder recorder;

double plusarg(const char* name) {
    std::string prefix = std::string("+") + name + "=";
    const char* match = Verilated::commandArgsPlusMatch(name);
    std::string text = match ? match : "";
    if (text.rfind(prefix, 0) != 0) {
        std::fprintf(stderr, "ACTIVITY ERROR no %s given\n", prefix.c_str());
        std::exit(2);
    }
    return std::atof(text.c_str() + prefix.size());
}

void setup() {
    if (recorder.ready) return;
    recorder.from_ns = plusarg("activity_from_ns");
    recorder.to_ns = plusarg("activity_to_ns");
    recorder.bin_ns = plusarg("activity_bin_ns");
    const char* match = Verilated::commandArgsPlusMatch("activity_out");
    std::string text = match ? match : "";
    if (text.rfind("+activity_out=", 0) != 0) {
        std::fprintf(stderr, "ACTIVITY ERROR no +activity_out= given\n");
        std::exit(2);
    }
    recorder.out = text.substr(14);
    double span = (recorder.to_ns - recorder.from_ns) / recorder.bin_ns;
    if (span < 1.0 || std::fabs(span - std::round(span)) > 1e-6) {
        std::fprintf(stderr, "ACTIVITY ERROR the window is not a whole number of bins\n");
        std::exit(2);
    }
    recorder.bins = static_cast<size_t>(std::llround(span));
    recorder.words = (recorder.bins + 63) / 64;
    recorder.ready = true;
}

}  // namespace

extern "C" int activity_register(const char* name, const char* kind) {
    setup();
    recorder.names.emplace_back(name);
    recorder.kinds.emplace_back(kind);
    recorder.bits.emplace_back(recorder.words, 0);
    return static_cast<int>(recorder.names.size() - 1);
}

extern "C" void activity_note(int id, double time_ns) {
    if (time_ns < recorder.from_ns || time_ns >= recorder.to_ns) return;
    size_t bin = static_cast<size_t>((time_ns - recorder.from_ns) / recorder.bin_ns);
    recorder.bits[id][bin >> 6] |= uint64_t(1) << (bin & 63);
}

// WRITE-OUT
// The names go to a text file, one line per record in register order, and
// the bits to a raw file of records times words.
extern "C" void activity_write() {
    if (recorder.written) return;
    recorder.written = true;
    std::string listing = recorder.out + ".tsv";
    std::string raw = recorder.out + ".bits";
    FILE* names = std::fopen(listing.c_str(), "w");
    FILE* bits = std::fopen(raw.c_str(), "wb");
    if (!names || !bits) {
        std::fprintf(stderr, "ACTIVITY ERROR cannot write %s\n", recorder.out.c_str());
        std::exit(2);
    }
    std::fprintf(names, "# from_ns %.3f to_ns %.3f bin_ns %.3f bins %zu words %zu\n", recorder.from_ns,
                 recorder.to_ns, recorder.bin_ns, recorder.bins, recorder.words);
    for (size_t id = 0; id < recorder.names.size(); ++id) {
        std::fprintf(names, "%zu\t%s\t%s\n", id, recorder.kinds[id].c_str(), recorder.names[id].c_str());
        std::fwrite(recorder.bits[id].data(), sizeof(uint64_t), recorder.words, bits);
    }
    std::fclose(names);
    std::fclose(bits);
    std::printf("ACTIVITY %zu records of %zu bins written to %s\n", recorder.names.size(), recorder.bins,
                recorder.out.c_str());
}
