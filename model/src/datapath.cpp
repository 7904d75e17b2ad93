#include <algorithm>
#include <sstream>
#include <stdexcept>

#include "slab.hpp"

namespace slab {

const char* const kModeNames[4] = {"max", "mean", "composite", "min"};

Config make_config(const std::string& name) {
    Config cfg;
    cfg.name = name;
    if (name == "full") {
        cfg.beams = 24;
        cfg.samples = 112;
        cfg.pane = 384;
        cfg.k_scale = 3520;   // 13.75, fan edge at atan(11.5 / 13.75) = 39.9 degrees
        cfg.r0 = 8 << 8;
        cfg.z_min = 4 << 10;
        cfg.pitch = 0.4;
        cfg.ray_step = 0.5;
        cfg.lane_skew = {0, 3, 1, 2};
        cfg.lead_idle = 32;
    } else if (name == "ci") {
        cfg.beams = 8;
        cfg.samples = 16;
        cfg.pane = 16;
        cfg.k_scale = 1088;   // 4.25, fan edge at atan(3.5 / 4.25) = 39.5 degrees
        cfg.r0 = 4 << 8;
        cfg.z_min = 2 << 10;
        cfg.pitch = 1.5;
        cfg.ray_step = 0.25;
        cfg.lane_skew = {0, 3, 1, 2};
        cfg.lead_idle = 16;
    } else {
        throw std::runtime_error("unknown configuration '" + name + "' (full or ci)");
    }
    return cfg;
}

static int64_t floor_shift(int64_t value, int bits) {
    return value >= 0 ? value >> bits : -((-value + (int64_t(1) << bits) - 1) >> bits);
}

int64_t wrap44(int64_t value) {
    uint64_t bits = static_cast<uint64_t>(value) & ((uint64_t(1) << 44) - 1);
    if (bits & (uint64_t(1) << 43)) bits |= ~((uint64_t(1) << 44) - 1);
    return static_cast<int64_t>(bits);
}

int64_t dot(const std::array<int32_t, 3>& a, const std::array<int32_t, 3>& b) {
    return int64_t(a[0]) * b[0] + int64_t(a[1]) * b[1] + int64_t(a[2]) * b[2];
}

uint64_t divide_restoring(uint64_t dividend, uint64_t divisor, int quotient_bits) {
    // one quotient bit per stage, as the pipelined divider does
    uint64_t remainder = 0;
    uint64_t quotient = 0;
    int total = 64;
    while (total > 0 && !((dividend >> (total - 1)) & 1)) total--;
    for (int bit = total - 1; bit >= 0; bit--) {
        remainder = (remainder << 1) | ((dividend >> bit) & 1);
        quotient <<= 1;
        if (remainder >= divisor) {
            remainder -= divisor;
            quotient |= 1;
        }
    }
    if (quotient_bits < 64) quotient &= (uint64_t(1) << quotient_bits) - 1;
    return quotient;
}

uint32_t isqrt_digit(uint64_t value) {
    uint64_t root = 0;
    uint64_t bit = uint64_t(1) << 62;
    while (bit > value) bit >>= 2;
    while (bit != 0) {
        if (value >= root + bit) {
            value -= root + bit;
            root = (root >> 1) + bit;
        } else {
            root >>= 1;
        }
        bit >>= 2;
    }
    return static_cast<uint32_t>(root);
}

int steps_effective(int steps) { return (steps <= 0 || steps > 24) ? 24 : steps; }

static std::array<uint32_t, 25> make_recip() {
    std::array<uint32_t, 25> table{};
    for (int n = 1; n <= 24; n++) table[n] = (2 * 65536 + n) / (2 * n);
    return table;
}

const std::array<uint32_t, 25> kRecip = make_recip();

Mapping map_sample(const Config& cfg, int32_t x, int32_t y, int32_t z, int64_t r2, int k, int steps) {
    Mapping m;
    int64_t z_clamped = std::max<int64_t>(z, 1);
    bool q_valid = int64_t(cfg.k_scale) < z;
    bool z_valid = z >= std::max<int64_t>(cfg.z_min, 1);
    int64_t q = q_valid ? int64_t(divide_restoring(uint64_t(cfg.k_scale) << 17, uint64_t(z_clamped), 17)) : 0;

    int64_t x18 = floor_shift(x, 3);
    int64_t y18 = floor_shift(y, 3);
    int64_t centre = int64_t(cfg.beams - 1) * 128;
    // product bit 13 is the 1/512 bit of u and v
    int64_t u_product = x18 * q, v_product = y18 * q;
    int u_bit = int((u_product >> 13) & 1), v_bit = int((v_product >> 13) & 1);
    bool round = cfg.coordinates == Config::Coordinates::round;
    m.fine = cfg.coordinates == Config::Coordinates::fine;
    m.u_fx = floor_shift(u_product, 14) + centre + (round ? u_bit : 0);
    m.v_fx = floor_shift(v_product, 14) + centre + (round ? v_bit : 0);
    m.u_half = m.fine ? u_bit : 0;
    m.v_half = m.fine ? v_bit : 0;
    int64_t r_fx = r2 >= 0 ? isqrt_digit(uint64_t(r2) >> 4) : 0;
    m.w_fx = r_fx - int64_t(cfg.r0);

    int64_t beam_limit = int64_t(cfg.beams - 1) * 256;
    int64_t sample_limit = int64_t(cfg.samples - 1) * 256;
    m.valid = z_valid && q_valid && m.u_fx >= 0 && m.u_fx < beam_limit && m.v_fx >= 0 && m.v_fx < beam_limit &&
              m.w_fx >= 0 && m.w_fx < sample_limit && k < steps_effective(steps);
    return m;
}

int32_t trilinear(const Volume& vol, const Mapping& m) {
    int u0 = int(m.u_fx >> 8), v0 = int(m.v_fx >> 8), w0 = int(m.w_fx >> 8);
    // the v and u weights take the 1/512 bit as their ninth bit
    const int shift = m.fine ? 9 : 8;
    int64_t fu = m.u_fx & 255, fv = m.v_fx & 255, fw = m.w_fx & 255;
    if (m.fine) {
        fu = 2 * fu + m.u_half;
        fv = 2 * fv + m.v_half;
    }

    int64_t along_w[2][2];
    for (int a = 0; a < 2; a++)
        for (int b = 0; b < 2; b++) {
            int64_t n0 = vol.at(u0 + a, v0 + b, w0);
            int64_t n1 = vol.at(u0 + a, v0 + b, w0 + 1);
            along_w[a][b] = (n0 << 8) + (n1 - n0) * fw;
        }

    int64_t along_v[2];
    for (int a = 0; a < 2; a++)
        along_v[a] = along_w[a][0] + floor_shift((along_w[a][1] - along_w[a][0]) * fv, shift);

    return int32_t(along_v[0] + floor_shift((along_v[1] - along_v[0]) * fu, shift));
}

BankSlot bank_slot(const Config& cfg, int u, int v, int w) {
    BankSlot slot;
    slot.bank = (u & 1) + 2 * (v & 1) + 4 * (w & 1);
    slot.address = ((v >> 1) * cfg.half_beams() + (u >> 1)) * cfg.half_samples() + (w >> 1);
    return slot;
}

std::vector<uint8_t> bank_image(const Config& cfg, const Volume& vol) {
    std::vector<uint8_t> image(8 * 8192, 0);
    for (int v = 0; v < cfg.beams; v++)
        for (int u = 0; u < cfg.beams; u++)
            for (int w = 0; w < cfg.samples; w++) {
                BankSlot slot = bank_slot(cfg, u, v, w);
                image[slot.bank * 8192 + slot.address] = vol.at(u, v, w);
            }
    return image;
}

bool plane_in_range(const Config& cfg, const Plane& plane, std::string* why) {
    const int64_t limit = int64_t(1) << 20;
    for (int corner = 0; corner < 8; corner++) {
        int64_t i = (corner & 1) ? cfg.pane - 1 : 0;
        int64_t j = (corner & 2) ? cfg.pane - 1 : 0;
        int64_t k = (corner & 4) ? cfg.steps_max - 1 : 0;
        for (int axis = 0; axis < 3; axis++) {
            int64_t p = plane.origin[axis] + i * plane.step_u[axis] + j * plane.step_v[axis] + k * plane.ray[axis];
            if (p < -limit || p >= limit) {
                if (why) {
                    std::ostringstream text;
                    text << "plane " << plane.label << ": component " << "xyz"[axis] << " of pixel (" << i << ", "
                         << j << ") sample " << k << " is " << p << ", outside [-2^20, 2^20)";
                    *why = text.str();
                }
                return false;
            }
        }
    }
    return true;
}

std::vector<RayStart> walk_plane(const Config& cfg, const Plane& plane) {
    const auto& o = plane.origin;
    const auto& su = plane.step_u;
    const auto& sv = plane.step_v;
    const auto& d = plane.ray;

    // per plane
    int64_t su_su = dot(su, su), sv_sv = dot(sv, sv), su_sv = dot(su, sv);
    int64_t su_d = dot(su, d), sv_d = dot(sv, d);

    // row state
    std::array<int32_t, 3> row_p = o;
    int64_t row_r2 = dot(o, o), row_h = dot(o, su), row_v = dot(o, sv), row_g = dot(o, d);

    std::vector<RayStart> rays;
    rays.reserve(size_t(cfg.pane) * cfg.pane);
    for (int j = 0; j < cfg.pane; j++) {
        std::array<int32_t, 3> p = row_p;
        int64_t r2 = row_r2, h = row_h, g = row_g;
        for (int i = 0; i < cfg.pane; i++) {
            rays.push_back({p[0], p[1], p[2], r2, g});
            for (int axis = 0; axis < 3; axis++) p[axis] += su[axis];
            r2 = wrap44(r2 + 2 * h + su_su);
            h = wrap44(h + su_su);
            g = wrap44(g + su_d);
        }
        for (int axis = 0; axis < 3; axis++) row_p[axis] += sv[axis];
        row_r2 = wrap44(row_r2 + 2 * row_v + sv_sv);
        row_v = wrap44(row_v + sv_sv);
        row_h = wrap44(row_h + su_sv);
        row_g = wrap44(row_g + sv_d);
    }
    return rays;
}

RayResult render_ray(const Config& cfg, const Plane& plane, int plane_index, const Volume& vol,
                     const OpacityTable& table, const RayStart& start, std::vector<SampleTrace>* trace) {
    int32_t x = start.x, y = start.y, z = start.z;
    int64_t r2 = start.r2, g = start.g;
    const int64_t dd = dot(plane.ray, plane.ray);

    int64_t peak = 0, sum = 0;
    int count = 0;
    int64_t transmittance = 65536, colour = 0;
    bool done = false;
    RayResult result;

    for (int k = 0; k < cfg.steps_max; k++) {
        Mapping m = map_sample(cfg, x, y, z, r2, k, plane.steps);
        int32_t s = m.valid ? trilinear(vol, m) : 0;
        if (trace) trace->push_back({k, m.valid, m.u_fx, m.v_fx, m.w_fx, s});

        if (m.valid) {
            // minimum intensity flips the comparison of the shared peak register
            bool take = plane.mode == MODE_MIN ? s < peak : s > peak;
            if (count == 0 || take) peak = s;
            result.valid_samples++;
            sum += s >> 4;
            count++;
            if (!done) {
                int64_t alpha = table[table_address(plane_index, plane.table_bank, s >> 8)];
                int64_t weight = (transmittance * alpha) >> 8;
                colour += (weight * s) >> 16;
                transmittance -= weight;
                result.composited++;
                if (transmittance < int64_t(plane.stop)) {
                    done = true;
                    result.stop_sample = k;
                }
            }
        }

        // engine forward differences
        x += plane.ray[0];
        y += plane.ray[1];
        z += plane.ray[2];
        r2 = wrap44(r2 + 2 * g + dd);
        g = wrap44(g + dd);
    }

    int64_t out = 0;
    switch (plane.mode) {
        case MODE_MAX:
        case MODE_MIN:
            out = (peak + 128) >> 8;
            result.precise = peak / 256.0;
            break;
        case MODE_MEAN:
            out = count ? ((((sum * kRecip[count]) >> 16) + 8) >> 4) : 0;
            result.precise = count ? ((sum * kRecip[count]) >> 16) / 16.0 : 0.0;
            break;
        case MODE_COMPOSITE:
            out = (colour + 128) >> 8;
            result.precise = colour / 256.0;
            break;
    }
    result.pixel = uint8_t(std::min<int64_t>(255, out));
    result.nodata = count == 0;

    // with fraction bits the engine truncates and the writer rounds once, after the map
    const int fraction = cfg.result_fraction;
    int64_t scaled = 0;
    switch (plane.mode) {
        case MODE_MAX:
        case MODE_MIN:
            scaled = peak >> (8 - fraction);
            break;
        case MODE_MEAN:
            scaled = count ? ((sum * kRecip[count]) >> 16) >> (4 - fraction) : 0;
            break;
        case MODE_COMPOSITE:
            scaled = colour >> (8 - fraction);
            break;
    }
    result.result = fraction ? int(std::min<int64_t>(255 << fraction, scaled)) : result.pixel;
    return result;
}

PlaneImage render_plane(const Config& cfg, const Plane& plane, int plane_index, const Volume& vol,
                        const OpacityTable& table) {
    std::vector<RayStart> rays = walk_plane(cfg, plane);
    PlaneImage image;
    image.value.resize(rays.size());
    image.nodata.resize(rays.size());
    image.exact.resize(rays.size());
    image.result.resize(rays.size());
    image.fraction = cfg.result_fraction;
    for (size_t n = 0; n < rays.size(); n++) {
        RayResult result = render_ray(cfg, plane, plane_index, vol, table, rays[n], nullptr);
        image.value[n] = result.pixel;
        image.nodata[n] = result.nodata;
        image.exact[n] = result.precise;
        image.result[n] = uint16_t(result.result);
    }
    return image;
}

std::vector<std::string> map_names() { return {"identity", "invert", "window", "gamma"}; }

uint8_t map_entry(const std::string& name, int value) {
    if (name == "identity") return uint8_t(value);
    if (name == "invert") return uint8_t(255 - value);
    if (name == "window") return uint8_t(std::min(255, std::max(0, 2 * (value - 64))));
    if (name == "gamma") return uint8_t((value * value + 127) / 255);
    throw std::runtime_error("unknown gray map '" + name + "'");
}

void load_map(GrayMaps& maps, int plane, int bank, const std::string& name) {
    for (int value = 0; value < 256; value++) maps[map_address(plane, bank, value)] = map_entry(name, value);
}

uint8_t output_pixel(const Plane& plane, int plane_index, const GrayMaps& maps, uint8_t value, bool nodata) {
    if (nodata) return 0;
    return plane.map_enable ? maps[map_address(plane_index, plane.map_bank, value)] : value;
}

// map[v] + f (map[v + 1] - map[v]) with one rounding, v + 1 clamped at 255
uint8_t output_pixel_fraction(const Plane& plane, int plane_index, const GrayMaps& maps, int result, int fraction,
                              bool nodata) {
    if (nodata) return 0;
    const int half = fraction ? 1 << (fraction - 1) : 0;
    if (!plane.map_enable) return uint8_t((result + half) >> fraction);
    int index = result >> fraction;
    int weight = result & ((1 << fraction) - 1);
    int below = maps[map_address(plane_index, plane.map_bank, index)];
    int above = maps[map_address(plane_index, plane.map_bank, std::min(255, index + 1))];
    return uint8_t(((below << fraction) + weight * (above - below) + half) >> fraction);
}

std::vector<uint8_t> apply_map(const Plane& plane, int plane_index, const GrayMaps& maps, const PlaneImage& image) {
    std::vector<uint8_t> pixels(image.value.size());
    for (size_t n = 0; n < pixels.size(); n++)
        pixels[n] = image.result.empty()
                        ? output_pixel(plane, plane_index, maps, image.value[n], image.nodata[n])
                        : output_pixel_fraction(plane, plane_index, maps, image.result[n], image.fraction,
                                                image.nodata[n]);
    return pixels;
}

}  // namespace slab
