#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace slab {

struct Config {
    std::string name;
    int beams = 0;
    int samples = 0;
    int pane = 0;
    int steps_max = 24;

    // volume registers
    uint32_t k_scale = 0;
    uint32_t r0 = 0;
    uint32_t z_min = 0;

    // beam coordinates u and v: floored to 1/512 beam with the last bit used only as the ninth bit of
    // the v and u lerp weights (fine); the gate also runs release 1.1's 1/256 floor and a 1/256 rounding
    enum class Coordinates { floor, round, fine };
    Coordinates coordinates = Coordinates::fine;

    // fraction bits of the result carried to the gray map; 0 rounds in the engine
    int result_fraction = 0;

    // plane set geometry, in range steps
    double pitch = 0.0;
    double ray_step = 0.0;

    // link stream
    std::array<int, 4> lane_skew{};
    int lead_idle = 0;

    int half_beams() const { return beams / 2; }
    int half_samples() const { return samples / 2; }
    int bank_words() const { return half_beams() * half_beams() * half_samples(); }
    int volume_bytes() const { return beams * beams * samples; }
    int packet_bytes() const { return 16 * ((8 + samples + 15) / 16); }
    double k_real() const { return k_scale / 256.0; }
    double r0_real() const { return r0 / 256.0; }
    double z_min_real() const { return z_min / 1024.0; }
};

Config make_config(const std::string& name);

struct Volume {
    int beams = 0;
    int samples = 0;
    std::vector<uint8_t> data;

    Volume() = default;
    Volume(int beam_count, int sample_count)
        : beams(beam_count), samples(sample_count),
          data(static_cast<size_t>(beam_count) * beam_count * sample_count, 0) {}
    uint8_t at(int u, int v, int w) const { return data[(static_cast<size_t>(v) * beams + u) * samples + w]; }
    uint8_t& at(int u, int v, int w) { return data[(static_cast<size_t>(v) * beams + u) * samples + w]; }
};

enum Mode { MODE_MAX = 0, MODE_MEAN = 1, MODE_COMPOSITE = 2, MODE_MIN = 3 };

extern const char* const kModeNames[4];

struct Plane {
    std::array<int32_t, 3> origin{};
    std::array<int32_t, 3> step_u{};
    std::array<int32_t, 3> step_v{};
    std::array<int32_t, 3> ray{};
    int mode = MODE_MAX;
    int steps = 24;
    int table_bank = 0;
    uint32_t stop = 0;
    int map_bank = 0;
    bool map_enable = false;
    std::string label;
};

// address {plane[1:0], bank, index[7:0]}
using OpacityTable = std::array<uint8_t, 2048>;

inline int table_address(int plane, int bank, int index) { return (plane << 9) | (bank << 8) | index; }

// gray maps of planes 0 to 2, address {plane[1:0], bank, value[7:0]}
using GrayMaps = std::array<uint8_t, 1536>;

inline int map_address(int plane, int bank, int value) { return (plane << 9) | (bank << 8) | value; }

std::vector<std::string> map_names();
uint8_t map_entry(const std::string& name, int value);
void load_map(GrayMaps& maps, int plane, int bank, const std::string& name);
uint8_t output_pixel(const Plane& plane, int plane_index, const GrayMaps& maps, uint8_t value, bool nodata);
uint8_t output_pixel_fraction(const Plane& plane, int plane_index, const GrayMaps& maps, int result, int fraction,
                              bool nodata);
double map_linear(const GrayMaps& maps, int plane_index, int bank, double value);
uint8_t round_pixel(double value);
uint8_t twin_output_pixel(const Plane& plane, int plane_index, const GrayMaps& maps, double value, bool nodata);

// fixed-point arithmetic
int64_t wrap44(int64_t value);
int64_t dot(const std::array<int32_t, 3>& a, const std::array<int32_t, 3>& b);
uint64_t divide_restoring(uint64_t dividend, uint64_t divisor, int quotient_bits);
uint32_t isqrt_digit(uint64_t value);
int steps_effective(int steps);
extern const std::array<uint32_t, 25> kRecip;

struct RayStart {
    int32_t x = 0, y = 0, z = 0;
    int64_t r2 = 0;
    int64_t g = 0;
};

struct SampleTrace {
    int k = 0;
    bool valid = false;
    int64_t u_fx = 0, v_fx = 0, w_fx = 0;
    int32_t s = 0;
};

struct Mapping {
    bool valid = false;
    int64_t u_fx = 0, v_fx = 0, w_fx = 0;
    int u_half = 0, v_half = 0;
    bool fine = false;
};

struct RayResult {
    uint8_t pixel = 0;
    int result = 0;
    double precise = 0.0;
    bool nodata = true;
    int valid_samples = 0;
    int composited = 0;
    int stop_sample = -1;
};

Mapping map_sample(const Config& cfg, int32_t x, int32_t y, int32_t z, int64_t r2, int k, int steps);
int32_t trilinear(const Volume& vol, const Mapping& m);

// bank map
struct BankSlot {
    int bank = 0;
    int address = 0;
};
BankSlot bank_slot(const Config& cfg, int u, int v, int w);
std::vector<uint8_t> bank_image(const Config& cfg, const Volume& vol);

bool plane_in_range(const Config& cfg, const Plane& plane, std::string* why);
std::vector<RayStart> walk_plane(const Config& cfg, const Plane& plane);
RayResult render_ray(const Config& cfg, const Plane& plane, int plane_index, const Volume& vol,
                     const OpacityTable& table, const RayStart& start, std::vector<SampleTrace>* trace);

// results of one plane before the gray map; exact is the twin's unrounded value, or the model's
// result before its last rounding
struct PlaneImage {
    std::vector<uint8_t> value;
    std::vector<uint8_t> nodata;
    std::vector<double> exact;
    std::vector<uint16_t> result;
    int fraction = 0;
};
PlaneImage render_plane(const Config& cfg, const Plane& plane, int plane_index, const Volume& vol,
                        const OpacityTable& table);
std::vector<uint8_t> apply_map(const Plane& plane, int plane_index, const GrayMaps& maps, const PlaneImage& image);
std::vector<uint8_t> apply_map_twin(const Plane& plane, int plane_index, const GrayMaps& maps, const PlaneImage& twin);

// floating-point twin
PlaneImage render_plane_twin(const Config& cfg, const Plane& plane, int plane_index, const Volume& vol,
                             const OpacityTable& table);
double twin_trilinear(const Volume& vol, double u, double v, double w);
bool twin_sample_valid(const Config& cfg, double x, double y, double z, int k, int steps, double* u, double* v,
                       double* w);

// phantoms
std::vector<std::string> phantom_names();
Volume make_phantom(const Config& cfg, const std::string& name);

// plane sets
int orientation_count();
Plane make_plane(const Config& cfg, int orientation, int mode, int steps, int table_bank, uint32_t stop);
Plane make_behind_plane(const Config& cfg, int variant, int mode);
void fill_tables(OpacityTable& table, const std::string& style);

// link
uint32_t crc32(const uint8_t* data, size_t length);

enum class Defect { none, bad_crc, missing_beam, reordered_beam, wrong_number, truncated };
Defect defect_from_name(const std::string& name);
std::string defect_name(Defect defect);

struct LinkVolume {
    const Volume* volume = nullptr;
    uint16_t number = 0;
    Defect defect = Defect::none;
    int beam = 0;
};

using LaneStreams = std::array<std::vector<uint8_t>, 4>;
std::vector<uint8_t> make_packet(const Config& cfg, const Volume& vol, uint16_t number, int beam);
LaneStreams packetise(const Config& cfg, const std::vector<LinkVolume>& volumes);

constexpr uint8_t kIdle = 0xB8;
constexpr uint8_t kStart = 0x47;

// registers
struct RegisterWrite {
    uint16_t address = 0;
    uint32_t data = 0;
};
struct MapLoad {
    int plane = 0;
    int bank = 1;
    std::string name;
};
std::vector<RegisterWrite> register_writes(const Config& cfg, const std::array<Plane, 3>& planes,
                                           const OpacityTable& table, const std::vector<int>& table_banks,
                                           const GrayMaps& maps, const std::vector<MapLoad>& loads);
std::vector<RegisterWrite> update_writes(const std::array<Plane, 3>& planes, const GrayMaps& maps,
                                         const std::vector<MapLoad>& loads);

// cases
struct CaseSpec {
    std::string name;
    std::string purpose;
    std::vector<std::string> phantoms;
    std::vector<Defect> defects;
    std::vector<int> defect_beams;
    int shown = 0;
    std::array<Plane, 3> planes;
    std::string tables = "soft";
    std::vector<MapLoad> loads;

    // a second committed set, written after the first is on screen
    bool second = false;
    std::array<Plane, 3> planes2;
    std::vector<MapLoad> loads2;
};

std::vector<CaseSpec> case_list(const Config& cfg);
const CaseSpec* find_case(const std::vector<CaseSpec>& cases, const std::string& name);

struct Rendered {
    std::array<PlaneImage, 3> fixed;
    std::array<PlaneImage, 3> twin;
};
Rendered render_case(const Config& cfg, const std::array<Plane, 3>& planes, const Volume& shown,
                     const OpacityTable& table);
bool case_maps(const CaseSpec& spec, GrayMaps& first, GrayMaps& second, std::string* why);

bool write_stream(const Config& cfg, const LaneStreams& lanes, const std::string& path, const std::string& command);
bool write_case(const Config& cfg, const CaseSpec& spec, const std::string& folder, const std::string& command);
bool write_engine_vectors(const Config& cfg, const CaseSpec& spec, int plane_index, int table_bank, int mode,
                          const std::string& folder, const std::string& command);

}  // namespace slab
