#include <algorithm>
#include <stdexcept>

#include "slab.hpp"

namespace slab {

uint32_t crc32(const uint8_t* data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t n = 0; n < length; n++) {
        crc ^= data[n];
        for (int bit = 0; bit < 8; bit++) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
    }
    return crc ^ 0xFFFFFFFFu;
}

Defect defect_from_name(const std::string& name) {
    if (name == "none") return Defect::none;
    if (name == "bad-crc") return Defect::bad_crc;
    if (name == "missing-beam") return Defect::missing_beam;
    if (name == "reordered-beam") return Defect::reordered_beam;
    if (name == "wrong-number") return Defect::wrong_number;
    if (name == "truncated") return Defect::truncated;
    throw std::runtime_error("unknown link defect '" + name + "'");
}

std::string defect_name(Defect defect) {
    switch (defect) {
        case Defect::none: return "none";
        case Defect::bad_crc: return "bad-crc";
        case Defect::missing_beam: return "missing-beam";
        case Defect::reordered_beam: return "reordered-beam";
        case Defect::wrong_number: return "wrong-number";
        case Defect::truncated: return "truncated";
    }
    return "none";
}

std::vector<uint8_t> make_packet(const Config& cfg, const Volume& vol, uint16_t number, int beam) {
    std::vector<uint8_t> packet(cfg.packet_bytes(), 0);
    packet[0] = uint8_t(number >> 8);
    packet[1] = uint8_t(number);
    packet[2] = uint8_t(beam >> 8);
    packet[3] = uint8_t(beam);
    int u = beam % cfg.beams, v = beam / cfg.beams;
    for (int w = 0; w < cfg.samples; w++) packet[4 + w] = vol.at(u, v, w);
    uint32_t crc = crc32(packet.data(), 4 + cfg.samples);
    for (int n = 0; n < 4; n++) packet[4 + cfg.samples + n] = uint8_t(crc >> (8 * n));
    return packet;
}

LaneStreams packetise(const Config& cfg, const std::vector<LinkVolume>& volumes) {
    LaneStreams lanes;
    auto idle = [&](int count) {
        for (auto& lane : lanes) lane.insert(lane.end(), count, kIdle);
    };

    idle(cfg.lead_idle);
    int packet_count = 0;
    for (size_t index = 0; index < volumes.size(); index++) {
        const LinkVolume& item = volumes[index];
        const int beam_count = cfg.beams * cfg.beams;

        std::vector<int> order;
        for (int b = 0; b < beam_count; b++) order.push_back(b);
        if (item.defect == Defect::missing_beam) order.erase(order.begin() + item.beam);
        if (item.defect == Defect::reordered_beam) std::swap(order[item.beam], order[item.beam + 1]);
        if (item.defect == Defect::truncated) order.resize(item.beam);

        for (int beam : order) {
            uint16_t number = item.number;
            if (item.defect == Defect::wrong_number && beam == item.beam) number = uint16_t(number + 0x100);
            std::vector<uint8_t> packet = make_packet(cfg, *item.volume, number, beam);

            // the sample is damaged after the crc was computed, as on a noisy lane
            if (item.defect == Defect::bad_crc && beam == item.beam) packet[4 + cfg.samples / 2] ^= 0x10;

            for (auto& lane : lanes) lane.push_back(kStart);
            for (size_t n = 0; n < packet.size(); n++) lanes[n % 4].push_back(packet[n]);
            idle(1 + packet_count % 3);
            packet_count++;
        }
        if (index + 1 < volumes.size()) idle(6);
    }
    idle(8);

    int widest = *std::max_element(cfg.lane_skew.begin(), cfg.lane_skew.end());
    for (int l = 0; l < 4; l++) {
        lanes[l].insert(lanes[l].begin(), cfg.lane_skew[l], kIdle);
        lanes[l].insert(lanes[l].end(), widest - cfg.lane_skew[l], kIdle);
    }
    return lanes;
}

namespace {

void add_map_writes(std::vector<RegisterWrite>& writes, const GrayMaps& maps, const std::vector<MapLoad>& loads) {
    for (const MapLoad& load : loads)
        for (int m = 0; m < 64; m++) {
            uint32_t word = 0;
            for (int n = 0; n < 4; n++) word |= uint32_t(maps[map_address(load.plane, load.bank, 4 * m + n)]) << (8 * n);
            writes.push_back({uint16_t(0x1800 + 0x200 * load.plane + 0x100 * load.bank + 4 * m), word});
        }
}

void add_plane_writes(std::vector<RegisterWrite>& writes, const std::array<Plane, 3>& planes) {
    for (int p = 0; p < 3; p++) {
        const Plane& plane = planes[p];
        uint16_t base = uint16_t(0x0100 + 0x40 * p);
        const std::array<int32_t, 3>* vectors[4] = {&plane.origin, &plane.step_u, &plane.step_v, &plane.ray};
        for (int n = 0; n < 4; n++)
            for (int axis = 0; axis < 3; axis++)
                writes.push_back({uint16_t(base + 12 * n + 4 * axis), uint32_t((*vectors[n])[axis])});
        uint32_t mode_word = uint32_t(plane.mode & 3) | uint32_t(plane.table_bank & 1) << 8 |
                             uint32_t(plane.map_bank & 1) << 9 | uint32_t(plane.map_enable) << 10 |
                             uint32_t(plane.steps & 31) << 16;
        writes.push_back({uint16_t(base + 0x30), mode_word});
        writes.push_back({uint16_t(base + 0x34), plane.stop & 0xFFFF});
    }
}

}  // namespace

std::vector<RegisterWrite> register_writes(const Config& cfg, const std::array<Plane, 3>& planes,
                                           const OpacityTable& table, const std::vector<int>& table_banks,
                                           const GrayMaps& maps, const std::vector<MapLoad>& loads) {
    std::vector<RegisterWrite> writes;
    writes.push_back({0x0034, cfg.k_scale});
    writes.push_back({0x0038, cfg.r0});
    writes.push_back({0x003C, cfg.z_min});

    for (int plane = 0; plane < 3; plane++)
        for (int bank : table_banks)
            for (int m = 0; m < 64; m++) {
                uint32_t word = 0;
                for (int n = 0; n < 4; n++) word |= uint32_t(table[table_address(plane, bank, 4 * m + n)]) << (8 * n);
                writes.push_back({uint16_t(0x1000 + 0x200 * plane + 0x100 * bank + 4 * m), word});
            }

    add_map_writes(writes, maps, loads);
    add_plane_writes(writes, planes);
    writes.push_back({0x001C, 1});
    return writes;
}

std::vector<RegisterWrite> update_writes(const std::array<Plane, 3>& planes, const GrayMaps& maps,
                                         const std::vector<MapLoad>& loads) {
    std::vector<RegisterWrite> writes;
    add_map_writes(writes, maps, loads);
    add_plane_writes(writes, planes);
    writes.push_back({0x001C, 1});
    return writes;
}

}  // namespace slab
