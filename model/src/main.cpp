#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iomanip>
#include <iostream>
#include <sstream>
#include <stdexcept>

#include "slab.hpp"

using namespace slab;

namespace slab {
bool write_pattern(const Config& cfg, int pattern, const std::string& path, const std::string& command);
}

namespace {

void usage() {
    std::cerr << "usage: slabgen COMMAND [options]\n"
                 "  list    --config NAME                        list the cases\n"
                 "  cases   --config NAME --out DIR [--case NAME]  write cases into DIR/<case>/\n"
                 "  engine  --config NAME --case NAME --plane P --out DIR [--table-bank B] [--mode M]\n"
                 "                                                 engine vectors for one plane\n"
                 "  stream  --config NAME --phantoms A,B.. --out FILE [--defects D,..] [--defect-beams N,..]\n"
                 "                                                 a link stream of several volumes\n"
                 "          defects: none bad-crc missing-beam reordered-beam wrong-number truncated\n"
                 "  gate    --config NAME [--config NAME ...] [--record FILE] [--min-share PERCENT] [--maps A,B..]\n"
                 "                                                 fixed against twin on every case, mode and map\n"
                 "  pattern --config NAME --pattern N --out FILE     one frame of video test pattern N (1 to 3)\n"
                 "options for every command: --k Q8.8 --r0 Q11.8 --zmin Q10.10 --pitch STEPS --ray-step STEPS\n"
                 "                            --skew S0,S1,S2,S3 --lead-idle BYTES\n";
}

struct Options {
    std::string command;
    std::vector<std::string> configs;
    std::string out, case_name, record;
    int plane = -1;
    int table_bank = -1;
    int mode = -1;
    int pattern = -1;
    double min_share = 99.0;
    long k = -1, r0 = -1, zmin = -1;
    double pitch = 0.0, ray_step = 0.0;
    std::vector<int> skew;
    int lead_idle = -1;
    std::vector<std::string> phantoms, defects;
    std::vector<std::string> maps = map_names();
    std::vector<int> defect_beams;
    std::string echo;
};

std::vector<std::string> split(const std::string& text) {
    std::vector<std::string> parts;
    std::stringstream stream(text);
    std::string part;
    while (std::getline(stream, part, ',')) parts.push_back(part);
    return parts;
}

std::vector<int> split_numbers(const std::string& text) {
    std::vector<int> numbers;
    for (const std::string& part : split(text)) numbers.push_back(std::stoi(part));
    return numbers;
}

Options parse(int argc, char** argv) {
    Options opt;
    if (argc < 2) throw std::runtime_error("missing command");
    opt.command = argv[1];
    opt.echo = opt.command;
    for (int n = 2; n < argc; n++) {
        std::string key = argv[n];
        if (n + 1 >= argc) throw std::runtime_error("option " + key + " needs a value");
        std::string value = argv[++n];
        if (key != "--out" && key != "--record") opt.echo += " " + key + " " + value;
        if (key == "--config") opt.configs.push_back(value);
        else if (key == "--out") opt.out = value;
        else if (key == "--case") opt.case_name = value;
        else if (key == "--record") opt.record = value;
        else if (key == "--plane") opt.plane = std::stoi(value);
        else if (key == "--table-bank") opt.table_bank = std::stoi(value);
        else if (key == "--mode") opt.mode = std::stoi(value);
        else if (key == "--pattern") opt.pattern = std::stoi(value);
        else if (key == "--min-share") opt.min_share = std::stod(value);
        else if (key == "--k") opt.k = std::stol(value, nullptr, 0);
        else if (key == "--r0") opt.r0 = std::stol(value, nullptr, 0);
        else if (key == "--zmin") opt.zmin = std::stol(value, nullptr, 0);
        else if (key == "--pitch") opt.pitch = std::stod(value);
        else if (key == "--ray-step") opt.ray_step = std::stod(value);
        else if (key == "--skew") opt.skew = split_numbers(value);
        else if (key == "--lead-idle") opt.lead_idle = std::stoi(value);
        else if (key == "--phantoms") opt.phantoms = split(value);
        else if (key == "--maps") opt.maps = split(value);
        else if (key == "--defects") opt.defects = split(value);
        else if (key == "--defect-beams") opt.defect_beams = split_numbers(value);
        else throw std::runtime_error("unknown option " + key);
    }
    if (opt.configs.empty()) throw std::runtime_error("--config is required");
    for (const std::string& name : opt.maps) map_entry(name, 0);
    return opt;
}

Config configure(const Options& opt, const std::string& name) {
    Config cfg = make_config(name);
    if (opt.k >= 0) cfg.k_scale = uint32_t(opt.k);
    if (opt.r0 >= 0) cfg.r0 = uint32_t(opt.r0);
    if (opt.zmin >= 0) cfg.z_min = uint32_t(opt.zmin);
    if (opt.pitch > 0.0) cfg.pitch = opt.pitch;
    if (opt.ray_step > 0.0) cfg.ray_step = opt.ray_step;
    if (!opt.skew.empty()) {
        if (opt.skew.size() != 4) throw std::runtime_error("--skew needs four values");
        for (int l = 0; l < 4; l++) {
            if (opt.skew[l] < 0) throw std::runtime_error("--skew values must not be negative");
            cfg.lane_skew[l] = opt.skew[l];
        }
    }
    if (opt.lead_idle >= 0) cfg.lead_idle = opt.lead_idle;
    return cfg;
}

std::string run_text(const char* command) {
    std::string text;
    FILE* pipe = popen(command, "r");
    if (!pipe) return text;
    char buffer[256];
    while (fgets(buffer, sizeof buffer, pipe)) text += buffer;
    if (pclose(pipe) != 0) return "";
    while (!text.empty() && (text.back() == '\n' || text.back() == '\r')) text.pop_back();
    return text;
}

std::string tree_state() {
    std::string head = run_text("git rev-parse HEAD 2>/dev/null");
    std::string dirty = run_text("git status --porcelain 2>/dev/null");
    if (head.empty()) return "uncommitted tree (the repository has no commit yet)";
    if (!dirty.empty()) return "uncommitted tree on top of " + head;
    return head;
}

struct GateRow {
    std::string config, case_name, mode;
    long pixels = 0, close_before = 0;
    std::vector<long> close;
    long validity = 0, lookup = 0, position = 0;
    int largest = 0;
    bool pass = false;
};

// sort a pixel that differs by more than one level by the first cause found along its ray
void classify(const Config& cfg, const Plane& plane, const Volume& vol, int i, int j, GateRow& row) {
    bool lookup = false;
    for (int k = 0; k < cfg.steps_max; k++) {
        std::array<int32_t, 3> p;
        for (int axis = 0; axis < 3; axis++)
            p[axis] = plane.origin[axis] + i * plane.step_u[axis] + j * plane.step_v[axis] + k * plane.ray[axis];
        Mapping m = map_sample(cfg, p[0], p[1], p[2], dot(p, p), k, plane.steps);
        double u, v, w;
        bool twin_valid = twin_sample_valid(cfg, p[0] / 1024.0, p[1] / 1024.0, p[2] / 1024.0, k, plane.steps, &u,
                                            &v, &w);
        if (twin_valid != m.valid) {
            row.validity++;
            return;
        }
        if (m.valid && plane.mode == MODE_COMPOSITE) {
            int index = std::min(255, int(std::floor(twin_trilinear(vol, u, v, w))));
            lookup |= (trilinear(vol, m) >> 8) != index;
        }
    }
    (lookup ? row.lookup : row.position)++;
}

double percent(long part, long whole) { return 100.0 * part / whole; }

// every map of the test set replaces the case's own maps on every plane
std::vector<GateRow> run_gate(const Config& cfg, double min_share, const std::vector<std::string>& maps) {
    std::vector<GateRow> rows;
    for (const CaseSpec& spec : case_list(cfg)) {
        for (const Plane& plane : spec.planes) {
            std::string why;
            if (!plane_in_range(cfg, plane, &why)) std::cerr << "slabgen: case " << spec.name << ": " << why << "\n";
        }
        Volume shown = make_phantom(cfg, spec.phantoms[spec.shown]);
        OpacityTable table;
        fill_tables(table, spec.tables);
        Rendered rendered = render_case(cfg, spec.planes, shown, table);

        for (int mode = 0; mode < 4; mode++) {
            GateRow row;
            row.config = cfg.name;
            row.case_name = spec.name;
            row.mode = kModeNames[mode];
            row.close.assign(maps.size(), 0);
            for (int p = 0; p < 3; p++) {
                if (spec.planes[p].mode != mode) continue;
                const PlaneImage& fixed = rendered.fixed[p];
                const PlaneImage& twin = rendered.twin[p];
                for (size_t n = 0; n < fixed.value.size(); n++) {
                    int difference = std::abs(int(fixed.value[n]) - int(twin.value[n]));
                    row.pixels++;
                    row.close_before += difference <= 1;
                    row.largest = std::max(row.largest, difference);
                    if (difference > 1) classify(cfg, spec.planes[p], shown, int(n % cfg.pane), int(n / cfg.pane), row);
                }
                for (size_t m = 0; m < maps.size(); m++) {
                    GrayMaps table_set;
                    load_map(table_set, p, 0, maps[m]);
                    Plane mapped = spec.planes[p];
                    mapped.map_bank = 0;
                    mapped.map_enable = true;
                    std::vector<uint8_t> a = apply_map(mapped, p, table_set, fixed);
                    std::vector<uint8_t> b = apply_map(mapped, p, table_set, twin);
                    for (size_t n = 0; n < a.size(); n++) row.close[m] += std::abs(int(a[n]) - int(b[n])) <= 1;
                }
            }
            if (row.pixels == 0) continue;
            row.pass = true;
            for (size_t m = 0; m < maps.size(); m++) row.pass &= 100.0 * row.close[m] >= min_share * row.pixels;
            rows.push_back(row);
        }
    }
    return rows;
}

std::string share(long part, long whole) {
    std::ostringstream text;
    text << std::fixed << std::setprecision(2) << percent(part, whole) << " %";
    return text.str();
}

std::string missed_maps(const GateRow& row, double min_share, const std::vector<std::string>& maps) {
    std::string text;
    for (size_t m = 0; m < maps.size(); m++)
        if (100.0 * row.close[m] < min_share * row.pixels)
            text += (text.empty() ? "" : ", ") + maps[m] + " " + share(row.close[m], row.pixels);
    return text;
}

int gate(const Options& opt) {
    std::vector<GateRow> rows;
    for (const std::string& name : opt.configs) {
        std::vector<GateRow> more = run_gate(configure(opt, name), opt.min_share, opt.maps);
        rows.insert(rows.end(), more.begin(), more.end());
    }

    int passed = 0, failed = 0;
    for (const GateRow& row : rows) {
        std::cout << std::left << std::setw(5) << row.config << " " << std::setw(20) << row.case_name << " "
                  << std::setw(10) << row.mode << std::right << std::setw(9) << row.pixels << " px  before "
                  << std::setw(8) << share(row.close_before, row.pixels) << ", maps";
        for (long close : row.close) std::cout << " " << std::setw(8) << share(close, row.pixels);
        std::cout << "  largest " << std::setw(3) << row.largest << "  " << (row.pass ? "pass" : "MISS");
        if (row.validity + row.lookup + row.position)
            std::cout << "  (validity " << row.validity << ", lookup " << row.lookup << ", position " << row.position
                      << ")";
        std::cout << "\n";
        (row.pass ? passed : failed)++;
    }

    if (!opt.record.empty()) {
        // the state is read before the record is opened, since opening it already changes the tree
        const std::string state = tree_state();
        std::ofstream file(opt.record);
        if (!file) {
            std::cerr << "slabgen: cannot write " << opt.record << "\n";
            failed++;
        } else {
            file << "# Model gate\n\n";
            file << "The gate renders every case of the listed configurations with the fixed-point model and with "
                    "its double-precision twin, from the same register values, and counts per case and mode the "
                    "output pixels where the two differ by at most one gray level. Each case and mode is counted "
                    "once before the gray map and once under each listed map, which then replaces the case's own "
                    "maps on every plane. A case and mode passes when every map reaches "
                 << opt.min_share << " % or more.\n\n";
            file << "Run on " << state << " with `slabgen " << opt.echo << "`.\n\n";
            for (const std::string& name : opt.configs) {
                file << "## Configuration " << name << "\n\n";
                file << "| Case | Mode | Pixels | Before map";
                for (const std::string& map : opt.maps) file << " | " << map;
                file << " | Largest difference | Validity | Lookup | Position | Result |\n|---|---|---|---";
                for (size_t m = 0; m < opt.maps.size(); m++) file << "|---";
                file << "|---|---|---|---|---|\n";
                for (const GateRow& row : rows)
                    if (row.config == name) {
                        file << "| " << row.case_name << " | " << row.mode << " | " << row.pixels << " | "
                             << share(row.close_before, row.pixels);
                        for (long close : row.close) file << " | " << share(close, row.pixels);
                        file << " | " << row.largest << " | " << row.validity << " | " << row.lookup << " | "
                             << row.position << " | " << (row.pass ? "pass" : "miss") << " |\n";
                    }
                file << "\n";
            }
            file << "## Summary by map\n\n";
            file << "| Configuration | Map | Rows passed | Lowest share | Where |\n|---|---|---|---|---|\n";
            for (const std::string& name : opt.configs)
                for (size_t m = 0; m <= opt.maps.size(); m++) {
                    long rows_in = 0, rows_ok = 0;
                    const GateRow* lowest = nullptr;
                    auto close = [&](const GateRow& row) { return m ? row.close[m - 1] : row.close_before; };
                    for (const GateRow& row : rows) {
                        if (row.config != name) continue;
                        rows_in++;
                        rows_ok += 100.0 * close(row) >= opt.min_share * row.pixels;
                        if (!lowest || percent(close(row), row.pixels) < percent(close(*lowest), lowest->pixels))
                            lowest = &row;
                    }
                    if (!lowest) continue;
                    file << "| " << name << " | " << (m ? opt.maps[m - 1] : std::string("before map")) << " | "
                         << rows_ok << " of " << rows_in << " | " << share(close(*lowest), lowest->pixels) << " | "
                         << lowest->case_name << " " << lowest->mode << " |\n";
                }
            file << "\n";
            file << "Result: " << passed << " passed, " << failed << " missed.";
            if (failed) {
                file << " The misses, with the maps below the bar, are:\n\n";
                for (const GateRow& row : rows)
                    if (!row.pass)
                        file << "- " << row.config << " " << row.case_name << " " << row.mode << ": "
                             << missed_maps(row, opt.min_share, opt.maps) << "\n";
            } else {
                file << "\n";
            }
            file << "\nThe largest difference and the causes are those before the map. Every pixel that differs by "
                    "more than one level is counted under one cause, the first that applies along its ray. Validity "
                    "means that a sample is valid in the model and not in the twin, or the reverse, which happens "
                    "at the edge of the volume and at the z test. Lookup means that a composite sample reads the "
                    "opacity entry next to the twin's, because the two sample values lie on either side of an "
                    "integer. Position covers the rest, where the model's sample position, accurate to 1/256 of a "
                    "beam, meets a steep intensity edge.\n";
            file << "\nA map is applied to the model's and the twin's 8-bit values, so a pixel one level apart before "
                    "the map is up to the map's slope apart after it. The window map has a slope of 2 from 64 to "
                    "191 and the gamma map a slope of up to 2 near the top, so they miss where one-level differences "
                    "gather in those ranges, while the identity and the inverting map keep the figure before the "
                    "map, apart from no-data pixels on which model and twin disagree.\n";
            file << "\nThe gate compares the model with its twin only. Agreement of the RTL with the model is "
                    "checked by the testbenches against expect.hex and is not part of this record.\n";
        }
    }

    std::cout << passed << " passed, " << failed << " failed\n";
    return failed ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv) {
    try {
        Options opt = parse(argc, argv);

        if (opt.command == "gate") return gate(opt);
        if (opt.configs.size() != 1) throw std::runtime_error("one --config expected");
        Config cfg = configure(opt, opt.configs[0]);
        std::vector<CaseSpec> cases = case_list(cfg);

        if (opt.command == "list") {
            for (const CaseSpec& spec : cases) std::cout << spec.name << "\n";
            return 0;
        }

        if (opt.command == "cases") {
            if (opt.out.empty()) throw std::runtime_error("--out is required");
            int written = 0;
            for (const CaseSpec& spec : cases) {
                if (!opt.case_name.empty() && spec.name != opt.case_name) continue;
                if (!write_case(cfg, spec, opt.out + "/" + spec.name, opt.echo)) return 1;
                written++;
            }
            if (written == 0) throw std::runtime_error("no case named " + opt.case_name);
            std::cout << "slabgen: " << written << " cases written to " << opt.out << "\n";
            return 0;
        }

        if (opt.command == "engine") {
            const CaseSpec* spec = find_case(cases, opt.case_name);
            if (!spec) throw std::runtime_error("no case named '" + opt.case_name + "'");
            if (opt.plane < 0 || opt.plane > 2) throw std::runtime_error("--plane 0, 1 or 2 is required");
            if (opt.out.empty()) throw std::runtime_error("--out is required");
            if (opt.mode > 3) throw std::runtime_error("--mode 0 to 3");
            return write_engine_vectors(cfg, *spec, opt.plane, opt.table_bank, opt.mode, opt.out, opt.echo) ? 0 : 1;
        }

        if (opt.command == "pattern") {
            if (opt.pattern < 1 || opt.pattern > 3) throw std::runtime_error("--pattern 1, 2 or 3 is required");
            if (opt.out.empty()) throw std::runtime_error("--out is required");
            return write_pattern(cfg, opt.pattern, opt.out, opt.echo) ? 0 : 1;
        }

        if (opt.command == "stream") {
            if (opt.out.empty() || opt.phantoms.empty()) throw std::runtime_error("--phantoms and --out are required");
            std::vector<Volume> volumes;
            for (const std::string& name : opt.phantoms) volumes.push_back(make_phantom(cfg, name));
            std::vector<LinkVolume> link;
            for (size_t n = 0; n < volumes.size(); n++) {
                LinkVolume item{&volumes[n], uint16_t(n + 1), Defect::none, 0};
                if (n < opt.defects.size()) item.defect = defect_from_name(opt.defects[n]);
                if (n < opt.defect_beams.size()) item.beam = opt.defect_beams[n];
                int last = cfg.beams * cfg.beams - (item.defect == Defect::reordered_beam ? 2 : 1);
                if (item.beam < 0 || item.beam > last) throw std::runtime_error("defect beam out of range");
                link.push_back(item);
            }
            LaneStreams lanes = packetise(cfg, link);
            if (!write_stream(cfg, lanes, opt.out, opt.echo)) return 1;
            std::cout << "slabgen: " << lanes[0].size() << " lines written to " << opt.out << "\n";
            return 0;
        }

        throw std::runtime_error("unknown command " + opt.command);
    } catch (const std::exception& error) {
        std::cerr << "slabgen: " << error.what() << "\n";
        usage();
        return 2;
    }
}
