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
                 "          [--coordinates floor|round|fine] [--fraction F]\n"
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
    std::string coordinates;
    int fraction = -1;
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
        else if (key == "--coordinates") opt.coordinates = value;
        else if (key == "--fraction") opt.fraction = std::stoi(value);
        else if (key == "--defects") opt.defects = split(value);
        else if (key == "--defect-beams") opt.defect_beams = split_numbers(value);
        else throw std::runtime_error("unknown option " + key);
    }
    if (opt.configs.empty()) throw std::runtime_error("--config is required");
    if (!opt.coordinates.empty() && opt.command != "gate")
        throw std::runtime_error("--coordinates is an option of the gate only");
    if (!opt.coordinates.empty() && opt.coordinates != "floor" && opt.coordinates != "round" &&
        opt.coordinates != "fine")
        throw std::runtime_error("--coordinates floor, round or fine");
    if (opt.fraction >= 0 && opt.command != "gate") throw std::runtime_error("--fraction is an option of the gate only");
    if (opt.fraction > 4) throw std::runtime_error("--fraction 0 to 4");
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
    if (opt.coordinates == "floor") cfg.coordinates = Config::Coordinates::floor;
    if (opt.coordinates == "round") cfg.coordinates = Config::Coordinates::round;
    if (opt.fraction >= 0) cfg.result_fraction = opt.fraction;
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

enum Cause { CAUSE_VALIDITY, CAUSE_LOOKUP, CAUSE_INDEX, CAUSE_POSITION, CAUSE_COUNT };

const char* const kCauseNames[CAUSE_COUNT] = {"validity", "lookup", "index", "position"};

struct MapCount {
    long close = 0, close_first = 0;
    std::array<long, CAUSE_COUNT> causes{};
};

struct GateRow {
    std::string config, case_name, mode;
    long pixels = 0, close_before = 0;
    std::array<long, CAUSE_COUNT> causes_before{};
    std::vector<MapCount> maps;
    int largest = 0;
    bool pass = false;
};

// the first cause found along the ray, or CAUSE_POSITION when the samples agree in validity and lookup
Cause classify_ray(const Config& cfg, const Plane& plane, const Volume& vol, int i, int j) {
    bool lookup = false;
    for (int k = 0; k < cfg.steps_max; k++) {
        std::array<int32_t, 3> p;
        for (int axis = 0; axis < 3; axis++)
            p[axis] = plane.origin[axis] + i * plane.step_u[axis] + j * plane.step_v[axis] + k * plane.ray[axis];
        Mapping m = map_sample(cfg, p[0], p[1], p[2], dot(p, p), k, plane.steps);
        double u, v, w;
        bool twin_valid = twin_sample_valid(cfg, p[0] / 1024.0, p[1] / 1024.0, p[2] / 1024.0, k, plane.steps, &u,
                                            &v, &w);
        if (twin_valid != m.valid) return CAUSE_VALIDITY;
        if (m.valid && plane.mode == MODE_COMPOSITE) {
            int index = std::min(255, int(std::floor(twin_trilinear(vol, u, v, w))));
            lookup |= (trilinear(vol, m) >> 8) != index;
        }
    }
    return lookup ? CAUSE_LOOKUP : CAUSE_POSITION;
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
            row.maps.assign(maps.size(), MapCount());
            for (int p = 0; p < 3; p++) {
                if (spec.planes[p].mode != mode) continue;
                const Plane& plane = spec.planes[p];
                const PlaneImage& fixed = rendered.fixed[p];
                const PlaneImage& twin = rendered.twin[p];
                const int pane = cfg.pane;
                std::vector<int> ray_cause(fixed.value.size(), -1);
                auto cause_of = [&](size_t n) {
                    if (ray_cause[n] < 0) ray_cause[n] = classify_ray(cfg, plane, shown, int(n % pane), int(n / pane));
                    return Cause(ray_cause[n]);
                };

                for (size_t n = 0; n < fixed.value.size(); n++) {
                    int difference = std::abs(int(fixed.value[n]) - int(twin.value[n]));
                    row.pixels++;
                    row.close_before += difference <= 1;
                    row.largest = std::max(row.largest, difference);
                    if (difference > 1) row.causes_before[cause_of(n)]++;
                }

                for (size_t m = 0; m < maps.size(); m++) {
                    GrayMaps table_set;
                    load_map(table_set, p, 0, maps[m]);
                    Plane mapped = plane;
                    mapped.map_bank = 0;
                    mapped.map_enable = true;
                    std::vector<uint8_t> model = apply_map(mapped, p, table_set, fixed);
                    std::vector<uint8_t> reference = apply_map_twin(mapped, p, table_set, twin);
                    std::vector<uint8_t> first = apply_map(mapped, p, table_set, twin);
                    MapCount& count = row.maps[m];
                    for (size_t n = 0; n < model.size(); n++) {
                        count.close_first += std::abs(int(model[n]) - int(first[n])) <= 1;
                        if (std::abs(int(model[n]) - int(reference[n])) <= 1) {
                            count.close++;
                            continue;
                        }
                        Cause cause = cause_of(n);
                        if (cause == CAUSE_POSITION) {
                            uint8_t unrounded = twin_output_pixel(mapped, p, table_set, fixed.exact[n], fixed.nodata[n]);
                            if (std::abs(int(unrounded) - int(reference[n])) <= 1) cause = CAUSE_INDEX;
                        }
                        count.causes[cause]++;
                    }
                }
            }
            if (row.pixels == 0) continue;
            row.pass = true;
            for (const MapCount& count : row.maps) row.pass &= 100.0 * count.close >= min_share * row.pixels;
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
        if (100.0 * row.maps[m].close < min_share * row.pixels)
            text += (text.empty() ? "" : ", ") + maps[m] + " " + share(row.maps[m].close, row.pixels);
    return text;
}

std::string cause_list(const std::array<long, CAUSE_COUNT>& causes) {
    std::string text;
    for (int c = 0; c < CAUSE_COUNT; c++)
        if (causes[c]) text += (text.empty() ? "" : ", ") + std::string(kCauseNames[c]) + " " + std::to_string(causes[c]);
    return text;
}

void write_record(const Options& opt, const std::string& state, const std::vector<GateRow>& rows, int passed, int failed,
                  std::ostream& file) {
    file << "# Model gate\n\n";
    file << "The gate renders every case of the listed configurations with the fixed-point model and with its "
            "double-precision twin, from the same register values, and counts per case and mode the output pixels "
            "where the two differ by at most one gray level. Each case and mode is counted once before the gray "
            "map and once under each listed map, which then replaces the case's own maps on every plane. The "
            "twin carries its unrounded result to the map, reads the 256 entries as a function linear between "
            "entries v and v + 1 and rounds once, at the pixel. A case and mode passes when every map reaches "
         << opt.min_share << " % or more against that twin.\n\n";
    file << "Run on " << state << " with `slabgen " << opt.echo << "`.\n\n";
    file << "Each map cell gives the share against the twin that rounds once and, in parentheses, the share "
            "against the twin of release 1.1, which rounds its result to 8 bits and then looks the map up.\n\n";

    for (const std::string& name : opt.configs) {
        file << "## Configuration " << name << "\n\n";
        file << "| Case | Mode | Pixels | Before map";
        for (const std::string& map : opt.maps) file << " | " << map;
        file << " | Largest difference | Result |\n|---|---|---|---";
        for (size_t m = 0; m < opt.maps.size(); m++) file << "|---";
        file << "|---|---|\n";
        for (const GateRow& row : rows) {
            if (row.config != name) continue;
            file << "| " << row.case_name << " | " << row.mode << " | " << row.pixels << " | "
                 << share(row.close_before, row.pixels);
            for (const MapCount& count : row.maps)
                file << " | " << share(count.close, row.pixels) << " (" << share(count.close_first, row.pixels) << ")";
            file << " | " << row.largest << " | " << (row.pass ? "pass" : "miss") << " |\n";
        }
        file << "\n";
    }

    file << "## Causes\n\n";
    file << "Pixels more than one level from the twin, by cause, for every case, mode and map with any.\n\n";
    file << "| Configuration | Case | Mode | Map | Pixels off | Validity | Lookup | Index | Position |\n"
            "|---|---|---|---|---|---|---|---|---|\n";
    long total[CAUSE_COUNT] = {};
    for (const GateRow& row : rows) {
        auto line = [&](const std::string& map, const std::array<long, CAUSE_COUNT>& causes) {
            long off = 0;
            for (long c : causes) off += c;
            if (!off) return;
            file << "| " << row.config << " | " << row.case_name << " | " << row.mode << " | " << map << " | " << off;
            for (int c = 0; c < CAUSE_COUNT; c++) file << " | " << causes[c];
            file << " |\n";
        };
        line("before map", row.causes_before);
        for (size_t m = 0; m < opt.maps.size(); m++) {
            line(opt.maps[m], row.maps[m].causes);
            for (int c = 0; c < CAUSE_COUNT; c++) total[c] += row.maps[m].causes[c];
        }
    }
    file << "\nUnder the maps the causes add up to validity " << total[CAUSE_VALIDITY] << ", lookup "
         << total[CAUSE_LOOKUP] << ", index " << total[CAUSE_INDEX] << " and position " << total[CAUSE_POSITION]
         << " pixels.\n\n";

    file << "## Summary by map\n\n";
    file << "| Configuration | Map | Rows passed | Lowest share | Where | Rows passed, round-first twin | Lowest share, "
            "round-first twin |\n|---|---|---|---|---|---|---|\n";
    for (const std::string& name : opt.configs)
        for (size_t m = 0; m <= opt.maps.size(); m++) {
            long rows_in = 0, rows_ok = 0, rows_ok_first = 0;
            const GateRow* lowest = nullptr;
            const GateRow* lowest_first = nullptr;
            auto close = [&](const GateRow& row) { return m ? row.maps[m - 1].close : row.close_before; };
            auto close_first = [&](const GateRow& row) { return m ? row.maps[m - 1].close_first : row.close_before; };
            for (const GateRow& row : rows) {
                if (row.config != name) continue;
                rows_in++;
                rows_ok += 100.0 * close(row) >= opt.min_share * row.pixels;
                rows_ok_first += 100.0 * close_first(row) >= opt.min_share * row.pixels;
                if (!lowest || percent(close(row), row.pixels) < percent(close(*lowest), lowest->pixels)) lowest = &row;
                if (!lowest_first ||
                    percent(close_first(row), row.pixels) < percent(close_first(*lowest_first), lowest_first->pixels))
                    lowest_first = &row;
            }
            if (!lowest) continue;
            file << "| " << name << " | " << (m ? opt.maps[m - 1] : std::string("before map")) << " | " << rows_ok
                 << " of " << rows_in << " | " << share(close(*lowest), lowest->pixels) << " | " << lowest->case_name
                 << " " << lowest->mode << " | " << rows_ok_first << " of " << rows_in << " | "
                 << share(close_first(*lowest_first), lowest_first->pixels) << " |\n";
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

    file << "\nThe largest difference is the one before the map. Every pixel more than one level from the twin is "
            "counted under one cause. Validity means that a sample along the ray is valid in the model and not in "
            "the twin, or the reverse, which happens at the edge of the volume and at the z test. Lookup means "
            "that a composite sample reads the opacity entry next to the twin's, because the two sample values "
            "lie on either side of an integer. Index means that the pixel comes within one level once the "
            "model's own result, before it is rounded to the map index, is read through the map as the twin "
            "reads it, so the miss lies in the index that the model hands to the map. Position covers the rest, "
            "where the model's samples themselves differ from the twin's, mostly where the limited precision "
            "of a sample position meets a steep intensity edge.\n";
    file << "\nThe gate compares the model with its twin only. Agreement of the RTL with the model is checked by "
            "the testbenches against expect.hex and is not part of this record.\n";
}

int gate(const Options& opt) {
    // the tree is read before the run, because the record itself changes it
    const std::string state = opt.record.empty() ? std::string() : tree_state();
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
        for (const MapCount& count : row.maps) std::cout << " " << std::setw(8) << share(count.close, row.pixels);
        std::cout << "  largest " << std::setw(3) << row.largest << "  " << (row.pass ? "pass" : "MISS");
        std::array<long, CAUSE_COUNT> causes = row.causes_before;
        for (const MapCount& count : row.maps)
            for (int c = 0; c < CAUSE_COUNT; c++) causes[c] += count.causes[c];
        std::string text = cause_list(causes);
        if (!text.empty()) std::cout << "  (" << text << ")";
        std::cout << "\n";
        (row.pass ? passed : failed)++;
    }

    if (!opt.record.empty()) {
        std::ostringstream text;
        write_record(opt, state, rows, passed, failed, text);
        std::ofstream file(opt.record);
        file << text.str();
        if (!file) {
            std::cerr << "slabgen: cannot write " << opt.record << "\n";
            failed++;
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
