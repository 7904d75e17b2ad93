#include <algorithm>
#include <cmath>

#include "slab.hpp"

namespace slab {

bool twin_sample_valid(const Config& cfg, double x, double y, double z, int k, int steps, double* u, double* v,
                       double* w) {
    double k_real = cfg.k_real();
    double centre = (cfg.beams - 1) / 2.0;
    *u = *v = *w = 0.0;
    if (!(z >= std::max(cfg.z_min_real(), 1.0 / 1024.0))) return false;
    if (!(k_real < 4.0 * z)) return false;
    *u = k_real * x / z + centre;
    *v = k_real * y / z + centre;
    *w = std::sqrt(x * x + y * y + z * z) - cfg.r0_real();
    return *u >= 0.0 && *u < cfg.beams - 1 && *v >= 0.0 && *v < cfg.beams - 1 && *w >= 0.0 &&
           *w < cfg.samples - 1 && k < steps_effective(steps);
}

double twin_trilinear(const Volume& vol, double u, double v, double w) {
    int u0 = int(std::floor(u)), v0 = int(std::floor(v)), w0 = int(std::floor(w));
    double fu = u - u0, fv = v - v0, fw = w - w0;
    double total = 0.0;
    for (int a = 0; a < 2; a++)
        for (int b = 0; b < 2; b++)
            for (int c = 0; c < 2; c++) {
                double weight = (a ? fu : 1 - fu) * (b ? fv : 1 - fv) * (c ? fw : 1 - fw);
                total += weight * vol.at(u0 + a, v0 + b, w0 + c);
            }
    return total;
}

uint8_t round_pixel(double value) {
    double rounded = std::floor(value + 0.5);
    return uint8_t(std::min(255.0, std::max(0.0, rounded)));
}

// the 256 entries read as a function linear between v and v + 1
double map_linear(const GrayMaps& maps, int plane_index, int bank, double value) {
    double x = std::min(255.0, std::max(0.0, value));
    int low = std::min(254, int(std::floor(x)));
    double below = maps[map_address(plane_index, bank, low)];
    double above = maps[map_address(plane_index, bank, low + 1)];
    return below + (x - low) * (above - below);
}

uint8_t twin_output_pixel(const Plane& plane, int plane_index, const GrayMaps& maps, double value, bool nodata) {
    if (nodata) return 0;
    if (!plane.map_enable) return round_pixel(value);
    return round_pixel(map_linear(maps, plane_index, plane.map_bank, value));
}

std::vector<uint8_t> apply_map_twin(const Plane& plane, int plane_index, const GrayMaps& maps, const PlaneImage& twin) {
    std::vector<uint8_t> pixels(twin.value.size());
    for (size_t n = 0; n < pixels.size(); n++)
        pixels[n] = twin_output_pixel(plane, plane_index, maps, twin.exact[n], twin.nodata[n]);
    return pixels;
}

PlaneImage render_plane_twin(const Config& cfg, const Plane& plane, int plane_index, const Volume& vol,
                             const OpacityTable& table) {
    PlaneImage image;
    image.value.resize(size_t(cfg.pane) * cfg.pane);
    image.nodata.resize(image.value.size());
    image.exact.resize(image.value.size());
    const double stop = plane.stop / 65536.0;

    for (int j = 0; j < cfg.pane; j++)
        for (int i = 0; i < cfg.pane; i++) {
            double maximum = 0.0, minimum = 0.0, sum = 0.0, transmittance = 1.0, colour = 0.0;
            int count = 0;
            bool done = false;

            for (int k = 0; k < cfg.steps_max; k++) {
                double position[3];
                for (int axis = 0; axis < 3; axis++) {
                    int64_t p = int64_t(plane.origin[axis]) + int64_t(i) * plane.step_u[axis] +
                                int64_t(j) * plane.step_v[axis] + int64_t(k) * plane.ray[axis];
                    position[axis] = double(p) / 1024.0;
                }
                double u, v, w;
                if (!twin_sample_valid(cfg, position[0], position[1], position[2], k, plane.steps, &u, &v, &w))
                    continue;

                double s = twin_trilinear(vol, u, v, w);
                maximum = std::max(maximum, s);
                minimum = count ? std::min(minimum, s) : s;
                sum += s;
                count++;
                if (!done) {
                    int index = std::min(255, int(std::floor(s)));
                    double alpha = table[table_address(plane_index, plane.table_bank, index)] / 256.0;
                    colour += transmittance * alpha * s;
                    transmittance *= 1.0 - alpha;
                    if (transmittance < stop) done = true;
                }
            }

            double out = 0.0;
            if (plane.mode == MODE_MAX) out = maximum;
            if (plane.mode == MODE_MEAN) out = count ? sum / count : 0.0;
            if (plane.mode == MODE_COMPOSITE) out = colour;
            if (plane.mode == MODE_MIN) out = minimum;
            image.value[size_t(j) * cfg.pane + i] = round_pixel(out);
            image.exact[size_t(j) * cfg.pane + i] = out;
            image.nodata[size_t(j) * cfg.pane + i] = count == 0;
        }
    return image;
}

}  // namespace slab
