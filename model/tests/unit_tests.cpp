#include <algorithm>
#include <cmath>
#include <cstring>
#include <functional>
#include <iostream>
#include <map>
#include <random>
#include <set>

#include "slab.hpp"

using namespace slab;

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const std::string& what) {
    if (condition) {
        passed++;
        std::cout << "pass " << what << "\n";
    } else {
        failed++;
        std::cout << "FAIL " << what << "\n";
    }
}

void test_crc() {
    const char* text = "123456789";
    check(crc32(reinterpret_cast<const uint8_t*>(text), 9) == 0xCBF43926u, "crc32 check value of \"123456789\"");
    check(crc32(nullptr, 0) == 0u, "crc32 of nothing");
}

// unpacker
struct Received {
    uint16_t number;
    std::vector<uint8_t> data;
};

struct Unpacked {
    std::vector<Received> good;
    int bad = 0;
    int crc_errors = 0;
};

Unpacked unpack(const Config& cfg, const LaneStreams& lanes) {
    const int chunk = cfg.packet_bytes() / 4;
    std::array<std::vector<std::vector<uint8_t>>, 4> chunks;
    for (int l = 0; l < 4; l++) {
        const auto& lane = lanes[l];
        for (size_t n = 0; n < lane.size();) {
            if (lane[n] == kStart && n + chunk < lane.size()) {
                chunks[l].emplace_back(lane.begin() + long(n) + 1, lane.begin() + long(n) + 1 + chunk);
                n += 1 + chunk;
            } else {
                n++;
            }
        }
    }

    Unpacked out;
    const int beam_count = cfg.beams * cfg.beams;
    bool open = false, healthy = false;
    int expected = 0;
    Received current;
    auto close_bad = [&]() {
        if (open) out.bad++;
        open = false;
    };

    for (size_t p = 0; p < chunks[0].size(); p++) {
        std::vector<uint8_t> packet(cfg.packet_bytes());
        for (int n = 0; n < cfg.packet_bytes(); n++) packet[n] = chunks[n % 4].at(p)[n / 4];
        uint16_t number = uint16_t(packet[0] << 8 | packet[1]);
        int beam = packet[2] << 8 | packet[3];
        uint32_t crc = 0;
        for (int n = 0; n < 4; n++) crc |= uint32_t(packet[4 + cfg.samples + n]) << (8 * n);
        bool crc_good = crc == crc32(packet.data(), 4 + cfg.samples);
        out.crc_errors += !crc_good;

        if (beam == 0) {
            close_bad();
            open = true;
            healthy = true;
            expected = 0;
            current = {number, {}};
        }
        if (!open) continue;
        if (!crc_good || beam != expected || number != current.number) healthy = false;
        current.data.insert(current.data.end(), packet.begin() + 4, packet.begin() + 4 + cfg.samples);
        expected++;
        if (expected == beam_count) {
            if (healthy)
                out.good.push_back(current);
            else
                out.bad++;
            open = false;
        }
    }
    close_bad();
    return out;
}

void test_packet_round_trip() {
    for (const char* name : {"ci", "full"}) {
        Config cfg = make_config(name);
        Volume first = make_phantom(cfg, "wires");
        Volume second = make_phantom(cfg, "spheres");
        const int beam_count = cfg.beams * cfg.beams;

        std::vector<LinkVolume> clean = {{&first, 7, Defect::none, 0}, {&second, 8, Defect::none, 0}};
        LaneStreams lanes = packetise(cfg, clean);
        bool equal_length = true;
        for (int l = 1; l < 4; l++) equal_length &= lanes[l].size() == lanes[0].size();
        check(equal_length, std::string(name) + ": lanes of equal length");
        for (int l = 0; l < 4; l++) {
            size_t lead = 0;
            while (lanes[l][lead] == kIdle) lead++;
            check(lead == size_t(cfg.lead_idle + cfg.lane_skew[l]), std::string(name) + ": skew of lane " +
                                                                          std::to_string(l));
        }

        Unpacked out = unpack(cfg, lanes);
        check(out.good.size() == 2 && out.bad == 0, std::string(name) + ": two clean volumes received");
        if (out.good.size() == 2) {
            check(out.good[0].number == 7 && out.good[0].data == first.data, std::string(name) + ": first volume");
            check(out.good[1].number == 8 && out.good[1].data == second.data, std::string(name) + ": second volume");
        }

        for (Defect defect : {Defect::bad_crc, Defect::missing_beam, Defect::reordered_beam, Defect::wrong_number,
                              Defect::truncated}) {
            std::vector<LinkVolume> damaged = {{&first, 1, defect, beam_count / 2}, {&second, 2, Defect::none, 0}};
            Unpacked result = unpack(cfg, packetise(cfg, damaged));
            bool only_second = result.good.size() == 1 && result.good[0].data == second.data && result.bad == 1;
            check(only_second, std::string(name) + ": " + defect_name(defect) + " volume rejected, next one kept");
            if (defect == Defect::bad_crc) check(result.crc_errors == 1, std::string(name) + ": one crc error");
        }
    }
}

Plane random_plane(std::mt19937_64& rng, const Config& cfg) {
    std::uniform_int_distribution<int32_t> step(-32768, 32767);
    Plane plane;
    plane.label = "random";
    for (int axis = 0; axis < 3; axis++) {
        plane.step_u[axis] = step(rng) / (cfg.pane / 8);
        plane.step_v[axis] = step(rng) / (cfg.pane / 8);
        plane.ray[axis] = step(rng);
    }
    std::uniform_int_distribution<int32_t> origin(-(1 << 18), 1 << 18);
    for (int axis = 0; axis < 3; axis++) plane.origin[axis] = origin(rng);
    return plane;
}

void test_forward_differences() {
    std::mt19937_64 rng(11);
    for (const char* name : {"ci", "full"}) {
        Config cfg = make_config(name);
        int tried = 0, mismatches = 0;
        while (tried < (cfg.pane > 100 ? 2 : 40)) {
            Plane plane = random_plane(rng, cfg);
            if (!plane_in_range(cfg, plane, nullptr)) continue;
            tried++;
            std::vector<RayStart> rays = walk_plane(cfg, plane);
            const int64_t dd = dot(plane.ray, plane.ray);
            for (int j = 0; j < cfg.pane; j++)
                for (int i = 0; i < cfg.pane; i++) {
                    RayStart ray = rays[size_t(j) * cfg.pane + i];
                    int64_t r2 = ray.r2, g = ray.g;
                    for (int k = 0; k < cfg.steps_max; k++) {
                        std::array<int32_t, 3> p;
                        for (int axis = 0; axis < 3; axis++)
                            p[axis] = plane.origin[axis] + i * plane.step_u[axis] + j * plane.step_v[axis] +
                                      k * plane.ray[axis];
                        if (r2 != dot(p, p) || g != dot(p, plane.ray)) mismatches++;
                        if (k == 0 && (ray.x != p[0] || ray.y != p[1] || ray.z != p[2])) mismatches++;
                        r2 = wrap44(r2 + 2 * g + dd);
                        g = wrap44(g + dd);
                    }
                }
        }
        check(mismatches == 0, std::string(name) + ": forward differences equal direct squaring on " +
                                   std::to_string(tried) + " random planes");
    }
}

void test_divider() {
    std::mt19937_64 rng(5);
    int wrong = 0;
    auto one = [&](uint32_t k, uint32_t z) {
        uint64_t dividend = uint64_t(k) << 17;
        uint64_t q = divide_restoring(dividend, z, 64);
        if (!(q * z <= dividend && dividend < (q + 1) * z)) wrong++;
        if (k < z && q >= (1u << 17)) wrong++;
    };
    for (uint32_t k = 0; k < 65536; k += 97)
        for (uint32_t z = 1; z < 4096; z++) one(k, z);
    for (int n = 0; n < 200000; n++) one(uint32_t(rng() & 0xFFFF), uint32_t(1 + rng() % ((1u << 20) - 1)));
    one(65535, 1);
    one(65535, 65536);
    one(65535, (1u << 20) - 1);
    check(wrong == 0, "divider against brute force");
}

void test_isqrt() {
    int wrong = 0;
    auto one = [&](uint64_t value) {
        uint64_t root = isqrt_digit(value);
        if (!(root * root <= value && value < (root + 1) * (root + 1))) wrong++;
    };
    for (uint64_t n = 0; n <= (1u << 20); n++) one(n);
    std::mt19937_64 rng(3);
    for (int n = 0; n < 200000; n++) one(rng() & ((uint64_t(1) << 38) - 1));
    for (uint64_t r = (1u << 19) - 2000; r < (1u << 19); r++) {
        one(r * r - 1);
        one(r * r);
        one(r * r + 1);
    }
    one((uint64_t(1) << 38) - 1);
    check(wrong == 0, "isqrt against brute force");
}

void test_banking() {
    for (const char* name : {"ci", "full"}) {
        Config cfg = make_config(name);
        std::set<std::pair<int, int>> used;
        bool in_range = true;
        for (int v = 0; v < cfg.beams; v++)
            for (int u = 0; u < cfg.beams; u++)
                for (int w = 0; w < cfg.samples; w++) {
                    BankSlot slot = bank_slot(cfg, u, v, w);
                    in_range &= slot.bank >= 0 && slot.bank < 8 && slot.address >= 0 &&
                                slot.address < cfg.bank_words() && slot.address < 8192;
                    used.insert({slot.bank, slot.address});
                }
        check(in_range, std::string(name) + ": bank addresses inside the bank");
        check(used.size() == size_t(cfg.volume_bytes()) && used.size() == size_t(8 * cfg.bank_words()),
              std::string(name) + ": every sample in exactly one bank word, every word used once");

        bool neighbours = true;
        for (int v0 = 0; v0 < cfg.beams - 1; v0++)
            for (int u0 = 0; u0 < cfg.beams - 1; u0++)
                for (int w0 = 0; w0 < cfg.samples - 1; w0++) {
                    std::set<int> banks;
                    for (int bank = 0; bank < 8; bank++) {
                        int pu = bank & 1, pv = (bank >> 1) & 1, pw = bank >> 2;
                        int u = u0 + (pu ^ (u0 & 1)), v = v0 + (pv ^ (v0 & 1)), w = w0 + (pw ^ (w0 & 1));
                        neighbours &= bank_slot(cfg, u, v, w).bank == bank;
                        banks.insert(bank_slot(cfg, u, v, w).bank);
                    }
                    neighbours &= banks.size() == 8;
                }
        check(neighbours, std::string(name) + ": trilinear neighbours fall in eight banks by the parity rule");
    }
}

void test_range_rule() {
    for (const char* name : {"ci", "full"}) {
        Config cfg = make_config(name);
        bool all_in = true;
        for (const CaseSpec& spec : case_list(cfg))
            for (const Plane& plane : spec.planes) all_in &= plane_in_range(cfg, plane, nullptr);
        check(all_in, std::string(name) + ": every case plane keeps positions in range");

        Plane plane = case_list(cfg)[0].planes[0];
        plane.origin[2] = (1 << 20) - 1 - (cfg.steps_max - 1) * plane.ray[2] + 1000;
        std::string why;
        check(!plane_in_range(cfg, plane, &why) && !why.empty(), std::string(name) + ": a plane out of range is reported");
    }
}

void test_behind_probe() {
    for (const char* name : {"ci", "full"}) {
        Config cfg = make_config(name);
        std::vector<CaseSpec> cases = case_list(cfg);
        const CaseSpec* spec = find_case(cases, "behind-probe");
        check(spec != nullptr, std::string(name) + ": behind-probe case exists");
        if (!spec) continue;
        Volume vol = make_phantom(cfg, spec->phantoms[spec->shown]);
        OpacityTable table;
        fill_tables(table, spec->tables);
        const int64_t z_limit = std::max<int64_t>(cfg.z_min, 1);

        for (int p = 0; p < 3; p++) {
            const Plane& plane = spec->planes[p];
            std::vector<uint8_t> fixed = render_plane(cfg, plane, p, vol, table).value;
            std::vector<uint8_t> twin = render_plane_twin(cfg, plane, p, vol, table).value;
            int behind = 0, lit = 0, mirrored = 0, invalid_wrong = 0;
            for (int j = 0; j < cfg.pane; j++)
                for (int i = 0; i < cfg.pane; i++) {
                    bool all_behind = true, would_mirror = false;
                    for (int k = 0; k < steps_effective(plane.steps); k++) {
                        std::array<int32_t, 3> q;
                        for (int axis = 0; axis < 3; axis++)
                            q[axis] = plane.origin[axis] + i * plane.step_u[axis] + j * plane.step_v[axis] +
                                      k * plane.ray[axis];
                        if (q[2] >= z_limit) {
                            all_behind = false;
                            continue;
                        }
                        if (map_sample(cfg, q[0], q[1], q[2], dot(q, q), k, plane.steps).valid) invalid_wrong++;
                        Mapping mirror = map_sample(cfg, -q[0], -q[1], -q[2], dot(q, q), k, plane.steps);
                        if (mirror.valid && trilinear(vol, mirror) > 0) would_mirror = true;
                    }
                    if (!all_behind) continue;
                    behind++;
                    size_t n = size_t(j) * cfg.pane + i;
                    lit += fixed[n] != 0 || twin[n] != 0;
                    mirrored += would_mirror;
                }
            std::string where = std::string(name) + " plane " + std::to_string(p) + ": ";
            check(invalid_wrong == 0, where + "no sample below z_min is valid");
            check(behind > 0 && lit == 0, where + std::to_string(behind) + " pixels behind the probe, " +
                                              std::to_string(lit) + " not background");
            check(mirrored > 0, where + "the mirrored fan would show on " + std::to_string(mirrored) + " pixels");
        }
    }
}

void test_early_stop() {
    for (const char* name : {"ci", "full"}) {
        Config cfg = make_config(name);
        std::vector<CaseSpec> cases = case_list(cfg);
        const CaseSpec* spec = find_case(cases, "early-stop");
        check(spec != nullptr, std::string(name) + ": early-stop case exists");
        if (!spec) continue;
        Volume vol = make_phantom(cfg, spec->phantoms[spec->shown]);
        OpacityTable table;
        fill_tables(table, spec->tables);

        int stopped = 0, cut_short = 0, unchanged = 0;
        for (int p = 0; p < 3; p++) {
            const Plane& plane = spec->planes[p];
            std::vector<RayStart> rays = walk_plane(cfg, plane);
            for (size_t n = 0; n < rays.size(); n += (cfg.pane > 100 ? 7 : 1)) {
                RayResult full = render_ray(cfg, plane, p, vol, table, rays[n], nullptr);
                if (full.stop_sample < 0) continue;
                stopped++;
                cut_short += full.composited < full.valid_samples;

                Plane shorter = plane;
                shorter.steps = full.stop_sample + 1;
                RayResult trimmed = render_ray(cfg, shorter, p, vol, table, rays[n], nullptr);
                unchanged += trimmed.pixel == full.pixel;
            }
        }
        check(stopped > 0 && cut_short > 0, std::string(name) + ": " + std::to_string(cut_short) +
                                                 " rays stop with valid samples left");
        check(unchanged == stopped, std::string(name) + ": samples after the stop change nothing (" +
                                        std::to_string(unchanged) + " of " + std::to_string(stopped) + ")");
    }
}

// the lowest valid sample of the trace, rounded as the maximum
void test_minimum() {
    for (const char* name : {"ci", "full"}) {
        Config cfg = make_config(name);
        std::vector<CaseSpec> cases = case_list(cfg);
        int rays_checked = 0, wrong = 0, nodata_wrong = 0, darker = 0, stop_changes = 0, empty = 0;
        for (const char* case_name : {"shell-min-a", "wires-min-b", "behind-probe-min"}) {
            const CaseSpec* spec = find_case(cases, case_name);
            check(spec != nullptr, std::string(name) + ": case " + case_name + " exists");
            if (!spec) continue;
            Volume vol = make_phantom(cfg, spec->phantoms[spec->shown]);
            OpacityTable table;
            fill_tables(table, spec->tables);
            for (int p = 0; p < 3; p++) {
                const Plane& plane = spec->planes[p];
                check(plane.mode == MODE_MIN, std::string(name) + " " + case_name + " plane " + std::to_string(p) +
                                                  " is in mode min");
                Plane maximum = plane, stopped = plane;
                maximum.mode = MODE_MAX;
                stopped.stop = 0xFFFF;
                std::vector<RayStart> rays = walk_plane(cfg, plane);
                for (size_t n = 0; n < rays.size(); n += (cfg.pane > 100 ? 13 : 1)) {
                    std::vector<SampleTrace> trace;
                    RayResult result = render_ray(cfg, plane, p, vol, table, rays[n], &trace);
                    int64_t lowest = -1;
                    for (const SampleTrace& sample : trace)
                        if (sample.valid && (lowest < 0 || sample.s < lowest)) lowest = sample.s;
                    int expected = lowest < 0 ? 0 : int(std::min<int64_t>(255, (lowest + 128) >> 8));
                    rays_checked++;
                    wrong += result.pixel != expected;
                    nodata_wrong += result.nodata != (lowest < 0);
                    empty += lowest < 0;
                    RayResult peak = render_ray(cfg, maximum, p, vol, table, rays[n], nullptr);
                    darker += peak.pixel > result.pixel + 8;
                    stop_changes += render_ray(cfg, stopped, p, vol, table, rays[n], nullptr).pixel != result.pixel;
                }
            }
        }
        std::string where = std::string(name) + ": ";
        check(rays_checked > 0 && wrong == 0, where + std::to_string(wrong) + " of " + std::to_string(rays_checked) +
                                                  " minimum rays differ from the lowest valid sample of their trace");
        check(nodata_wrong == 0 && empty > 0, where + "no-data set exactly on the " + std::to_string(empty) +
                                                  " rays without a valid sample");
        check(darker > 0, where + std::to_string(darker) + " rays are more than 8 levels below their maximum");
        check(stop_changes == 0, where + "STOP does not change a minimum-intensity ray");
    }

    // first valid sample taken even when it is above the register's reset value
    Config cfg = make_config("ci");
    Volume flat(cfg.beams, cfg.samples);
    std::fill(flat.data.begin(), flat.data.end(), 200);
    OpacityTable table{};
    Plane plane = case_list(cfg)[0].planes[0];
    plane.mode = MODE_MIN;
    int flat_wrong = 0, flat_valid = 0;
    for (const RayStart& ray : walk_plane(cfg, plane)) {
        RayResult result = render_ray(cfg, plane, 0, flat, table, ray, nullptr);
        flat_valid += !result.nodata;
        flat_wrong += !result.nodata && result.pixel != 200;
    }
    check(flat_valid > 0 && flat_wrong == 0, "ci: a flat volume of 200 gives 200 on all " +
                                                 std::to_string(flat_valid) + " rays with data");
}

void test_gray_map() {
    struct Entry {
        const char* map;
        int value, entry;
    };
    const Entry entries[] = {{"identity", 0, 0},   {"identity", 255, 255}, {"invert", 0, 255},  {"invert", 200, 55},
                             {"window", 64, 0},    {"window", 63, 0},      {"window", 65, 2},   {"window", 191, 254},
                             {"window", 192, 255}, {"gamma", 0, 0},        {"gamma", 16, 1},    {"gamma", 128, 64},
                             {"gamma", 254, 253},  {"gamma", 255, 255}};
    int wrong = 0;
    for (const Entry& e : entries) wrong += map_entry(e.map, e.value) != e.entry;
    check(wrong == 0, "map entries at the ends and corners of the four test maps");
    int monotonic = 0;
    for (int v = 1; v < 256; v++)
        monotonic += map_entry("gamma", v) >= map_entry("gamma", v - 1) && map_entry("window", v) >= map_entry("window", v - 1);
    check(monotonic == 255, "gamma and window never fall");

    // bank and plane select the table, enable bypasses it
    GrayMaps maps;
    maps.fill(0);
    load_map(maps, 0, 0, "invert");
    load_map(maps, 0, 1, "window");
    load_map(maps, 1, 1, "gamma");
    Plane plane;
    int rule_wrong = 0;
    for (int v = 0; v < 256; v++) {
        plane.map_enable = true;
        plane.map_bank = 0;
        rule_wrong += output_pixel(plane, 0, maps, uint8_t(v), false) != 255 - v;
        plane.map_bank = 1;
        rule_wrong += output_pixel(plane, 0, maps, uint8_t(v), false) != map_entry("window", v);
        rule_wrong += output_pixel(plane, 1, maps, uint8_t(v), false) != map_entry("gamma", v);
        plane.map_enable = false;
        rule_wrong += output_pixel(plane, 0, maps, uint8_t(v), false) != v;
    }
    check(rule_wrong == 0, "bank and plane select the map, a cleared enable passes the value");
}

void test_nodata_bypass() {
    for (const char* name : {"ci", "full"}) {
        Config cfg = make_config(name);
        std::vector<CaseSpec> cases = case_list(cfg);
        const CaseSpec* spec = find_case(cases, "map-invert-apex");
        check(spec != nullptr, std::string(name) + ": map-invert-apex case exists");
        if (!spec) continue;
        GrayMaps maps, unused;
        std::string why;
        bool loaded = case_maps(*spec, maps, unused, &why);
        check(loaded, std::string(name) + ": map-invert-apex maps load " + why);
        Volume vol = make_phantom(cfg, spec->phantoms[spec->shown]);
        OpacityTable table;
        fill_tables(table, spec->tables);
        int nodata = 0, nodata_lit = 0, with_data = 0, mapped_wrong = 0;
        for (int p = 0; p < 3; p++) {
            const Plane& plane = spec->planes[p];
            PlaneImage image = render_plane(cfg, plane, p, vol, table);
            PlaneImage twin = render_plane_twin(cfg, plane, p, vol, table);
            std::vector<uint8_t> out = apply_map(plane, p, maps, image);
            std::vector<uint8_t> twin_out = apply_map(plane, p, maps, twin);
            for (size_t n = 0; n < out.size(); n++) {
                if (image.nodata[n]) {
                    nodata++;
                    nodata_lit += out[n] != 0;
                } else {
                    with_data++;
                    mapped_wrong += out[n] != 255 - image.value[n];
                }
                if (twin.nodata[n]) nodata_lit += twin_out[n] != 0;
            }
        }
        std::string where = std::string(name) + ": ";
        check(nodata > 0 && nodata_lit == 0, where + std::to_string(nodata) + " no-data pixels under the inverting "
                                                 "map, " + std::to_string(nodata_lit) + " of them (model or twin) not 0");
        check(with_data > 0 && mapped_wrong == 0, where + std::to_string(with_data) + " pixels with data are 255 - v");
    }
}

void test_map_registers() {
    Config cfg = make_config("ci");
    std::vector<CaseSpec> cases = case_list(cfg);
    const CaseSpec* spec = find_case(cases, "map-change");
    check(spec != nullptr && spec->second, "map-change case exists with a second set");
    if (!spec) return;
    GrayMaps first, second;
    std::string why;
    bool loaded = case_maps(*spec, first, second, &why);
    check(loaded, "map-change loads obey the bank rule " + why);
    OpacityTable table;
    fill_tables(table, spec->tables);

    // map words, byte i = entry 4m + i, and MODE bits 9 and 10
    std::vector<RegisterWrite> writes = register_writes(cfg, spec->planes, table, {1}, first, spec->loads);
    int map_words = 0, map_wrong = 0, mode_wrong = 0;
    for (const RegisterWrite& write : writes) {
        if (write.address >= 0x1800 && write.address < 0x1E00) {
            int plane = (write.address - 0x1800) >> 9, bank = (write.address >> 8) & 1, m = (write.address & 0xFF) >> 2;
            map_words++;
            for (int i = 0; i < 4; i++)
                map_wrong += ((write.data >> (8 * i)) & 0xFF) != first[map_address(plane, bank, 4 * m + i)];
            map_wrong += bank != 1;
        }
        for (int p = 0; p < 3; p++)
            if (write.address == 0x0130 + 0x40 * p)
                mode_wrong += int((write.data >> 9) & 1) != spec->planes[p].map_bank ||
                              bool((write.data >> 10) & 1) != spec->planes[p].map_enable ||
                              int(write.data & 3) != spec->planes[p].mode;
    }
    check(map_words == 3 * 64 && map_wrong == 0, "first set: " + std::to_string(map_words) +
                                                     " map words to bank 1, every byte its entry");
    check(mode_wrong == 0, "MODE words carry mode, map bank and map enable");
    check(writes.back().address == 0x001C, "the first set ends with COMMIT");

    std::vector<RegisterWrite> again = update_writes(spec->planes2, second, spec->loads2);
    int second_words = 0, second_wrong = 0;
    for (const RegisterWrite& write : again)
        if (write.address >= 0x1800 && write.address < 0x1E00) {
            second_words++;
            int plane = (write.address - 0x1800) >> 9, bank = (write.address >> 8) & 1;
            second_wrong += bank == spec->planes[plane].map_bank;
        }
    check(second_words == 64 && second_wrong == 0 && again.back().address == 0x001C,
          "second set: 64 map words, none to a committed bank, then COMMIT");

    // the second set changes the output only through the maps
    Volume vol = make_phantom(cfg, spec->phantoms[spec->shown]);
    int differ_wrong = 0;
    for (int p = 0; p < 3; p++) {
        PlaneImage image = render_plane(cfg, spec->planes[p], p, vol, table);
        std::vector<uint8_t> before = apply_map(spec->planes[p], p, first, image);
        std::vector<uint8_t> after = apply_map(spec->planes2[p], p, second, image);
        const char* maps_before[] = {"invert", "window", nullptr};
        const char* maps_after[] = {"gamma", nullptr, "gamma"};
        for (size_t n = 0; n < image.value.size(); n++) {
            int v = image.value[n];
            int want_before = image.nodata[n] ? 0 : maps_before[p] ? map_entry(maps_before[p], v) : v;
            int want_after = image.nodata[n] ? 0 : maps_after[p] ? map_entry(maps_after[p], v) : v;
            differ_wrong += before[n] != want_before || after[n] != want_after;
        }
    }
    check(differ_wrong == 0, "map-change: plane 0 invert then gamma, plane 1 window then none, plane 2 none then gamma");

    // the generator refuses loads into the committed bank
    auto refused = [&](const CaseSpec& broken, const std::string& reason, const std::string& what) {
        std::string text;
        bool accepted = case_maps(broken, first, second, &text);
        check(!accepted && text.find(reason) != std::string::npos, what + " (" + text + ")");
    };
    CaseSpec bad = *spec;
    bad.loads[0].bank = 0;
    bad.planes[0].map_bank = 0;
    refused(bad, "committed bank 0", "a first-set load into bank 0 is refused");
    bad = *spec;
    bad.loads2[0].bank = 1;
    refused(bad, "to its committed bank", "a second-set load into the committed bank is refused");
    bad = *spec;
    bad.planes2[1].map_enable = true;
    bad.planes2[1].map_bank = 0;
    refused(bad, "never loaded", "an enabled bank that was never loaded is refused");
}

}  // namespace

int main(int argc, char** argv) {
    const std::map<std::string, std::function<void()>> tests = {
        {"crc", test_crc},
        {"packet_round_trip", test_packet_round_trip},
        {"forward_differences", test_forward_differences},
        {"divider", test_divider},
        {"isqrt", test_isqrt},
        {"banking", test_banking},
        {"range_rule", test_range_rule},
        {"behind_probe", test_behind_probe},
        {"early_stop", test_early_stop},
        {"minimum", test_minimum},
        {"gray_map", test_gray_map},
        {"nodata_bypass", test_nodata_bypass},
        {"map_registers", test_map_registers},
    };

    for (int n = 1; n < argc; n++) {
        auto found = tests.find(argv[n]);
        if (found == tests.end()) {
            std::cout << "FAIL unknown test " << argv[n] << "\n";
            failed++;
            continue;
        }
        found->second();
    }
    if (argc < 2)
        for (const auto& entry : tests) entry.second();

    std::cout << passed << " passed, " << failed << " failed\n";
    return failed ? 1 : 0;
}
