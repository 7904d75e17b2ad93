#include <cstdio>
#include <filesystem>
#include <fstream>
#include <iostream>
#include <map>
#include <sstream>

#include "slab.hpp"

namespace slab {

namespace {

const uint32_t kStop = 0x0200;
const uint32_t kEarlyStop = 0x1000;

std::array<Plane, 3> rotating_planes(const Config& cfg, int phantom, int variant) {
    static const int steps_choice[] = {24, 20, 16};
    std::array<Plane, 3> planes;
    for (int p = 0; p < 3; p++) {
        int orientation = (3 * variant + p + phantom) % orientation_count();
        planes[p] = make_plane(cfg, orientation, (p + variant) % 3, steps_choice[(p + 2 * variant) % 3], 1, kStop);
    }
    return planes;
}

std::string hex(uint64_t value, int digits) {
    char text[32];
    uint64_t mask = digits >= 16 ? ~uint64_t(0) : (uint64_t(1) << (4 * digits)) - 1;
    std::snprintf(text, sizeof text, "%0*llx", digits, static_cast<unsigned long long>(value & mask));
    return text;
}

bool open_file(std::ofstream& file, const std::string& path) {
    file.open(path, std::ios::out | std::ios::trunc);
    if (!file) std::cerr << "slabgen: cannot write " << path << "\n";
    return bool(file);
}

void enable_map(CaseSpec& spec, int plane, int bank, const std::string& name) {
    spec.loads.push_back({plane, bank, name});
    spec.planes[plane].map_bank = bank;
    spec.planes[plane].map_enable = true;
}

std::string map_text(const std::array<Plane, 3>& planes, const std::vector<MapLoad>& history) {
    std::string text;
    for (int p = 0; p < 3; p++) {
        std::string name = "off";
        if (planes[p].map_enable)
            for (const MapLoad& load : history)
                if (load.plane == p && load.bank == planes[p].map_bank) name = load.name;
        text += (p ? " " : "") + name;
    }
    return text;
}

std::string load_text(const std::vector<MapLoad>& loads) {
    std::string text;
    for (const MapLoad& load : loads)
        text += (text.empty() ? "" : " ") + std::to_string(load.plane) + ":" + std::to_string(load.bank) + ":" +
                load.name;
    return text.empty() ? "none" : text;
}

std::string plane_list(const std::array<Plane, 3>& planes, int Plane::*field) {
    std::string text;
    for (int p = 0; p < 3; p++) text += (p ? " " : "") + std::to_string(planes[p].*field);
    return text;
}

std::string enable_list(const std::array<Plane, 3>& planes) {
    std::string text;
    for (int p = 0; p < 3; p++) text += (p ? " " : "") + std::to_string(int(planes[p].map_enable));
    return text;
}

}  // namespace

bool case_maps(const CaseSpec& spec, GrayMaps& first, GrayMaps& second, std::string* why) {
    std::vector<bool> loaded(6, false);
    auto refuse = [&](const std::string& text) {
        if (why) *why = text;
        return false;
    };

    // after a reset the committed map bank of every plane is 0
    first.fill(0);
    for (const MapLoad& load : spec.loads) {
        if (load.bank == 0) return refuse("map load of plane " + std::to_string(load.plane) + " to the committed bank 0");
        load_map(first, load.plane, load.bank, load.name);
        loaded[2 * load.plane + load.bank] = true;
    }
    for (int p = 0; p < 3; p++)
        if (spec.planes[p].map_enable && !loaded[2 * p + spec.planes[p].map_bank])
            return refuse("plane " + std::to_string(p) + " enables a map bank that was never loaded");

    second = first;
    if (!spec.second) return true;
    for (const MapLoad& load : spec.loads2) {
        if (load.bank == spec.planes[load.plane].map_bank)
            return refuse("second map load of plane " + std::to_string(load.plane) + " to its committed bank");
        load_map(second, load.plane, load.bank, load.name);
        loaded[2 * load.plane + load.bank] = true;
    }
    for (int p = 0; p < 3; p++)
        if (spec.planes2[p].map_enable && !loaded[2 * p + spec.planes2[p].map_bank])
            return refuse("plane " + std::to_string(p) + " of the second set enables a map bank that was never loaded");
    return true;
}

std::vector<CaseSpec> case_list(const Config& cfg) {
    std::vector<CaseSpec> cases;
    std::vector<std::string> phantoms = phantom_names();

    // every phantom in every mode, angles rotating across the variants
    for (size_t f = 0; f < phantoms.size(); f++)
        for (int variant = 0; variant < 3; variant++) {
            CaseSpec spec;
            spec.name = phantoms[f] + "-" + char('a' + variant);
            spec.purpose = "phantom " + phantoms[f] + " in all three modes, angle set " + char('a' + variant);
            spec.phantoms = {phantoms[f]};
            spec.defects = {Defect::none};
            spec.defect_beams = {0};
            spec.planes = rotating_planes(cfg, int(f), variant);
            cases.push_back(spec);
        }

    // minimum intensity on every plane, same geometry as above
    for (size_t f = 0; f < phantoms.size(); f++)
        for (int variant = 0; variant < 3; variant++) {
            CaseSpec spec;
            spec.name = phantoms[f] + "-min-" + char('a' + variant);
            spec.purpose = "phantom " + phantoms[f] + " in minimum intensity on every plane, angle set " +
                           char('a' + variant);
            spec.phantoms = {phantoms[f]};
            spec.defects = {Defect::none};
            spec.defect_beams = {0};
            spec.planes = rotating_planes(cfg, int(f), variant);
            for (Plane& plane : spec.planes) plane.mode = MODE_MIN;
            cases.push_back(spec);
        }

    CaseSpec behind;
    behind.name = "behind-probe";
    behind.purpose = "panes through the apex, samples behind the probe or below z_min must be background";
    behind.phantoms = {"wires"};
    behind.defects = {Defect::none};
    behind.defect_beams = {0};
    for (int p = 0; p < 3; p++) behind.planes[p] = make_behind_plane(cfg, p, p);
    cases.push_back(behind);

    CaseSpec behind_min = behind;
    behind_min.name = "behind-probe-min";
    behind_min.purpose = "panes through the apex in minimum intensity, rays without a valid sample must be 0";
    for (Plane& plane : behind_min.planes) plane.mode = MODE_MIN;
    cases.push_back(behind_min);

    CaseSpec apex = behind;
    apex.name = "map-invert-apex";
    apex.purpose = "inverting gray map on the panes through the apex, pixels without data stay 0";
    const int apex_modes[] = {MODE_MAX, MODE_COMPOSITE, MODE_MIN};
    for (int p = 0; p < 3; p++) {
        apex.planes[p].mode = apex_modes[p];
        enable_map(apex, p, 1, "invert");
    }
    cases.push_back(apex);

    // every map meets a mode other than its own in the first release
    CaseSpec maps_a;
    maps_a.name = "map-a";
    maps_a.purpose = "identity, inverting and window maps on max, mean and composite";
    maps_a.phantoms = {"spheres"};
    maps_a.defects = {Defect::none};
    maps_a.defect_beams = {0};
    maps_a.planes = rotating_planes(cfg, 1, 0);
    enable_map(maps_a, 0, 1, "identity");
    enable_map(maps_a, 1, 1, "invert");
    enable_map(maps_a, 2, 1, "window");
    cases.push_back(maps_a);

    CaseSpec maps_b;
    maps_b.name = "map-b";
    maps_b.purpose = "gamma, window and inverting maps on minimum, max and composite";
    maps_b.phantoms = {"shell"};
    maps_b.defects = {Defect::none};
    maps_b.defect_beams = {0};
    maps_b.planes = rotating_planes(cfg, 2, 1);
    const int maps_b_modes[] = {MODE_MIN, MODE_MAX, MODE_COMPOSITE};
    for (int p = 0; p < 3; p++) maps_b.planes[p].mode = maps_b_modes[p];
    enable_map(maps_b, 0, 1, "gamma");
    enable_map(maps_b, 1, 1, "window");
    enable_map(maps_b, 2, 1, "invert");
    cases.push_back(maps_b);

    // second committed set: new map on the other bank, a map turned off, a written map turned on
    CaseSpec change;
    change.name = "map-change";
    change.purpose = "a second commit switches plane 0 to a map on bank 0, turns plane 1's map off and plane 2's on";
    change.phantoms = {"shell"};
    change.defects = {Defect::none};
    change.defect_beams = {0};
    change.planes = rotating_planes(cfg, 2, 2);
    const int change_modes[] = {MODE_MAX, MODE_MIN, MODE_COMPOSITE};
    for (int p = 0; p < 3; p++) change.planes[p].mode = change_modes[p];
    enable_map(change, 0, 1, "invert");
    enable_map(change, 1, 1, "window");
    change.loads.push_back({2, 1, "gamma"});
    change.planes[2].map_bank = 1;
    change.second = true;
    change.planes2 = change.planes;
    change.loads2.push_back({0, 0, "gamma"});
    change.planes2[0].map_bank = 0;
    change.planes2[1].map_enable = false;
    change.planes2[2].map_enable = true;
    cases.push_back(change);

    CaseSpec early;
    early.name = "early-stop";
    early.purpose = "composite with dense opacity, rays end once transmittance falls below STOP";
    early.phantoms = {"spheres"};
    early.defects = {Defect::none};
    early.defect_beams = {0};
    early.tables = "dense";
    const int early_orientations[] = {0, 4, 8};
    for (int p = 0; p < 3; p++)
        early.planes[p] = make_plane(cfg, early_orientations[p], MODE_COMPOSITE, 24, 1, kEarlyStop);
    cases.push_back(early);

    // link errors: a damaged volume then a good one, except the last case
    const int beam_count = cfg.beams * cfg.beams;
    struct LinkCase {
        const char* name;
        Defect defect;
        int beam;
        bool bad_last;
    };
    const LinkCase link_cases[] = {
        {"link-bad-crc", Defect::bad_crc, beam_count / 2 + 3, false},
        {"link-missing-beam", Defect::missing_beam, beam_count / 2 + 3, false},
        {"link-reordered-beam", Defect::reordered_beam, beam_count / 4 + 1, false},
        {"link-wrong-number", Defect::wrong_number, 3 * beam_count / 4, false},
        {"link-truncated", Defect::truncated, 2 * beam_count / 3, false},
        {"link-bad-last", Defect::bad_crc, beam_count - 1, true},
    };
    int variant = 0;
    for (const LinkCase& item : link_cases) {
        CaseSpec spec;
        spec.name = item.name;
        if (item.bad_last) {
            spec.purpose = "a good volume followed by one with " + defect_name(item.defect) + " at beam " +
                           std::to_string(item.beam) + ", the good one stays on screen";
            spec.phantoms = {"spheres", "shell"};
            spec.defects = {Defect::none, item.defect};
            spec.defect_beams = {0, item.beam};
            spec.shown = 0;
        } else {
            spec.purpose = "a volume with " + defect_name(item.defect) + " at beam " + std::to_string(item.beam) +
                           " is discarded, the good volume after it is shown";
            spec.phantoms = {"shell", "spheres"};
            spec.defects = {item.defect, Defect::none};
            spec.defect_beams = {item.beam, 0};
            spec.shown = 1;
        }
        spec.planes = rotating_planes(cfg, 1, variant++ % 3);
        cases.push_back(spec);
    }
    return cases;
}

const CaseSpec* find_case(const std::vector<CaseSpec>& cases, const std::string& name) {
    for (const CaseSpec& spec : cases)
        if (spec.name == name) return &spec;
    return nullptr;
}

Rendered render_case(const Config& cfg, const std::array<Plane, 3>& planes, const Volume& shown,
                     const OpacityTable& table) {
    Rendered out;
    for (int p = 0; p < 3; p++) {
        out.fixed[p] = render_plane(cfg, planes[p], p, shown, table);
        out.twin[p] = render_plane_twin(cfg, planes[p], p, shown, table);
    }
    return out;
}

bool write_stream(const Config&, const LaneStreams& lanes, const std::string& path, const std::string& command) {
    std::ofstream file;
    if (!open_file(file, path)) return false;
    file << "// generated by model/slabgen " << command << "\n";
    for (size_t n = 0; n < lanes[0].size(); n++)
        file << hex(lanes[3][n], 2) << hex(lanes[2][n], 2) << hex(lanes[1][n], 2) << hex(lanes[0][n], 2) << "\n";
    return bool(file);
}

bool write_case(const Config& cfg, const CaseSpec& spec, const std::string& folder, const std::string& command) {
    namespace fs = std::filesystem;
    fs::create_directories(folder);
    const std::string banner = "generated by model/slabgen " + command;

    for (const Plane& plane : spec.planes) {
        std::string why;
        if (!plane_in_range(cfg, plane, &why)) {
            std::cerr << "slabgen: case " << spec.name << ": " << why << "\n";
            return false;
        }
    }
    GrayMaps maps, maps2;
    std::string why;
    if (!case_maps(spec, maps, maps2, &why)) {
        std::cerr << "slabgen: case " << spec.name << ": " << why << "\n";
        return false;
    }

    std::map<std::string, Volume> volumes;
    for (const std::string& name : spec.phantoms)
        if (!volumes.count(name)) volumes[name] = make_phantom(cfg, name);

    std::vector<LinkVolume> link;
    for (size_t n = 0; n < spec.phantoms.size(); n++)
        link.push_back({&volumes[spec.phantoms[n]], uint16_t(n + 1), spec.defects[n], spec.defect_beams[n]});
    LaneStreams lanes = packetise(cfg, link);

    OpacityTable table;
    fill_tables(table, spec.tables);
    const Volume& shown = volumes[spec.phantoms[spec.shown]];

    if (!write_stream(cfg, lanes, folder + "/stream.hex", command)) return false;

    auto write_regs = [&](const std::string& path, const std::vector<RegisterWrite>& writes) {
        std::ofstream file;
        if (!open_file(file, path)) return false;
        file << "// " << banner << "\n";
        for (const RegisterWrite& write : writes) file << hex(write.address, 4) << hex(write.data, 8) << "\n";
        return bool(file);
    };
    auto write_expect = [&](const std::string& path, const std::array<Plane, 3>& planes, const GrayMaps& set_maps) {
        std::ofstream file;
        if (!open_file(file, path)) return false;
        file << "// " << banner << "\n";
        for (int p = 0; p < 3; p++)
            for (uint8_t pixel : apply_map(planes[p], p, set_maps, render_plane(cfg, planes[p], p, shown, table)))
                file << hex(pixel, 2) << "\n";
        return bool(file);
    };

    std::vector<RegisterWrite> writes = register_writes(cfg, spec.planes, table, {1}, maps, spec.loads);
    std::vector<RegisterWrite> writes2 = update_writes(spec.planes2, maps2, spec.loads2);
    if (!write_regs(folder + "/regs.hex", writes) || !write_expect(folder + "/expect.hex", spec.planes, maps))
        return false;
    if (spec.second &&
        (!write_regs(folder + "/regs2.hex", writes2) || !write_expect(folder + "/expect2.hex", spec.planes2, maps2)))
        return false;

    std::ofstream file;
    if (!open_file(file, folder + "/volume.hex")) return false;
    file << "// " << banner << "\n";
    for (uint8_t sample : shown.data) file << hex(sample, 2) << "\n";
    file.close();

    int good = 0;
    std::ostringstream numbers, defects, modes, steps, labels;
    for (size_t n = 0; n < spec.defects.size(); n++) {
        good += spec.defects[n] == Defect::none;
        numbers << (n ? " " : "") << (n + 1);
        defects << (n ? " " : "") << defect_name(spec.defects[n]);
        if (spec.defects[n] != Defect::none) defects << "@" << spec.defect_beams[n];
    }
    for (int p = 0; p < 3; p++) {
        modes << (p ? " " : "") << kModeNames[spec.planes[p].mode];
        steps << (p ? " " : "") << spec.planes[p].steps;
        labels << (p ? "; " : "") << spec.planes[p].label;
    }

    if (!open_file(file, folder + "/meta.txt")) return false;
    file << "# " << banner << "\n";
    file << "config = " << cfg.name << "\n";
    file << "case = " << spec.name << "\n";
    file << "purpose = " << spec.purpose << "\n";
    file << "phantom = " << spec.phantoms[spec.shown] << "\n";
    file << "volumes = " << spec.phantoms.size() << "\n";
    file << "volume_numbers = " << numbers.str() << "\n";
    file << "defects = " << defects.str() << "\n";
    file << "shown_volume = " << spec.shown << "\n";
    file << "volumes_good = " << good << "\n";
    file << "volumes_bad = " << spec.defects.size() - good << "\n";
    file << "stream_lines = " << lanes[0].size() << "\n";
    file << "lane_skew = " << cfg.lane_skew[0] << " " << cfg.lane_skew[1] << " " << cfg.lane_skew[2] << " "
         << cfg.lane_skew[3] << "\n";
    file << "register_writes = " << writes.size() << "\n";
    file << "modes = " << modes.str() << "\n";
    file << "steps = " << steps.str() << "\n";
    file << "table_bank = 1 1 1\n";
    file << "maps = " << map_text(spec.planes, spec.loads) << "\n";
    file << "map_bank = " << plane_list(spec.planes, &Plane::map_bank) << "\n";
    file << "map_enable = " << enable_list(spec.planes) << "\n";
    file << "map_loads = " << load_text(spec.loads) << "\n";
    file << "planes = " << labels.str() << "\n";
    file << "sets = " << (spec.second ? 2 : 1) << "\n";
    if (spec.second) {
        std::vector<MapLoad> history = spec.loads;
        history.insert(history.end(), spec.loads2.begin(), spec.loads2.end());
        file << "register_writes2 = " << writes2.size() << "\n";
        file << "maps2 = " << map_text(spec.planes2, history) << "\n";
        file << "map_bank2 = " << plane_list(spec.planes2, &Plane::map_bank) << "\n";
        file << "map_enable2 = " << enable_list(spec.planes2) << "\n";
        file << "map_loads2 = " << load_text(spec.loads2) << "\n";
    }
    return bool(file);
}

bool write_engine_vectors(const Config& cfg, const CaseSpec& spec, int plane_index, int table_bank, int mode,
                          const std::string& folder, const std::string& command) {
    namespace fs = std::filesystem;
    fs::create_directories(folder);
    const std::string banner = "generated by model/slabgen " + command;

    Plane plane = spec.planes[plane_index];
    if (table_bank >= 0) plane.table_bank = table_bank;
    if (mode >= 0) plane.mode = mode;
    std::string why;
    if (!plane_in_range(cfg, plane, &why)) {
        std::cerr << "slabgen: case " << spec.name << ": " << why << "\n";
        return false;
    }

    Volume vol = make_phantom(cfg, spec.phantoms[spec.shown]);
    OpacityTable table;
    fill_tables(table, spec.tables);
    std::vector<RayStart> rays = walk_plane(cfg, plane);

    std::ofstream file;
    if (!open_file(file, folder + "/plane.txt")) return false;
    file << "# " << banner << "\n";
    file << "k_scale = " << cfg.k_scale << "\n";
    file << "r0 = " << cfg.r0 << "\n";
    file << "z_min = " << cfg.z_min << "\n";
    file << "ray_x = " << plane.ray[0] << "\n";
    file << "ray_y = " << plane.ray[1] << "\n";
    file << "ray_z = " << plane.ray[2] << "\n";
    file << "dd = " << dot(plane.ray, plane.ray) << "\n";
    file << "steps = " << plane.steps << "\n";
    file << "mode = " << plane.mode << "\n";
    file << "stop = " << plane.stop << "\n";
    file << "plane = " << plane_index << "\n";
    file << "table_bank = " << plane.table_bank << "\n";
    file.close();

    if (!open_file(file, folder + "/rays.hex")) return false;
    file << "// " << banner << "\n";
    for (const RayStart& ray : rays)
        file << hex(uint64_t(int64_t(ray.x)), 6) << hex(uint64_t(int64_t(ray.y)), 6) << hex(uint64_t(int64_t(ray.z)), 6)
             << hex(uint64_t(ray.r2), 11) << hex(uint64_t(ray.g), 11) << "\n";
    file.close();

    std::ofstream expect, nodata, trace;
    if (!open_file(expect, folder + "/expect.hex") || !open_file(nodata, folder + "/nodata.hex") ||
        !open_file(trace, folder + "/trace.txt"))
        return false;
    expect << "// " << banner << "\n";
    nodata << "// " << banner << "\n";
    trace << "# " << banner << "\n";
    trace << "# ray k valid u_fx v_fx w_fx S\n";
    for (size_t n = 0; n < rays.size(); n++) {
        std::vector<SampleTrace> samples;
        RayResult result = render_ray(cfg, plane, plane_index, vol, table, rays[n], &samples);
        expect << hex(result.pixel, 2) << "\n";
        nodata << int(result.nodata) << "\n";
        for (const SampleTrace& s : samples)
            trace << n << " " << s.k << " " << int(s.valid) << " " << s.u_fx << " " << s.v_fx << " " << s.w_fx << " "
                  << s.s << "\n";
    }
    expect.close();
    nodata.close();
    trace.close();

    if (!open_file(file, folder + "/banks.hex")) return false;
    file << "// " << banner << "\n";
    for (uint8_t sample : bank_image(cfg, vol)) file << hex(sample, 2) << "\n";
    file.close();

    if (!open_file(file, folder + "/table.hex")) return false;
    file << "// " << banner << "\n";
    for (uint8_t entry : table) file << hex(entry, 2) << "\n";
    return true;
}

}  // namespace slab
