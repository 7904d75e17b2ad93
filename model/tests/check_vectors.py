#!/usr/bin/env python3
import argparse
import math
import sys


def read_hex(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip() and not line.startswith("//")]


def read_keys(path):
    keys = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or "=" not in line:
                continue
            key, value = line.split("=", 1)
            keys[key.strip()] = int(value)
    return keys


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def render(folder, beams, samples):
    plane = read_keys(folder + "/plane.txt")
    banks = [int(x, 16) for x in read_hex(folder + "/banks.hex")]
    table = [int(x, 16) for x in read_hex(folder + "/table.hex")]
    rays = read_hex(folder + "/rays.hex")

    k_scale, r0, z_min = plane["k_scale"], plane["r0"], plane["z_min"]
    ray = (plane["ray_x"], plane["ray_y"], plane["ray_z"])
    dd = plane["dd"]
    steps = plane["steps"] if 1 <= plane["steps"] <= 24 else 24
    recip = [0] + [(2 * 65536 + n) // (2 * n) for n in range(1, 25)]
    table_base = (plane["plane"] << 9) | (plane["table_bank"] << 8)

    def sample(u, v, w):
        bank = (u & 1) + 2 * (v & 1) + 4 * (w & 1)
        address = ((v >> 1) * (beams // 2) + (u >> 1)) * (samples // 2) + (w >> 1)
        return banks[bank * 8192 + address]

    pixels, nodata, start_errors = [], [], 0
    for line in rays:
        x, y, z = (signed(int(line[6 * n:6 * n + 6], 16), 24) for n in range(3))
        r2, g = signed(int(line[18:29], 16), 44), signed(int(line[29:40], 16), 44)
        start_errors += r2 != x * x + y * y + z * z or g != x * ray[0] + y * ray[1] + z * ray[2]

        peak = total = count = colour = 0
        transmittance, done = 65536, False
        for k in range(24):
            q_valid = k_scale < z
            q = (k_scale << 17) // max(z, 1) if q_valid else 0
            u = ((x >> 3) * q >> 14) + (beams - 1) * 128
            v = ((y >> 3) * q >> 14) + (beams - 1) * 128
            fu = 2 * (u & 255) + ((x >> 3) * q >> 13 & 1)
            fv = 2 * (v & 255) + ((y >> 3) * q >> 13 & 1)
            w = math.isqrt(r2 >> 4) - r0
            valid = (z >= max(z_min, 1) and q_valid and 0 <= u < (beams - 1) * 256 and 0 <= v < (beams - 1) * 256
                     and 0 <= w < (samples - 1) * 256 and k < steps)
            if valid:
                u0, v0, w0 = u >> 8, v >> 8, w >> 8
                along_w = [[(sample(u0 + a, v0 + b, w0) << 8)
                            + (sample(u0 + a, v0 + b, w0 + 1) - sample(u0 + a, v0 + b, w0)) * (w & 255)
                            for b in (0, 1)] for a in (0, 1)]
                along_v = [along_w[a][0] + ((along_w[a][1] - along_w[a][0]) * fv >> 9) for a in (0, 1)]
                s = along_v[0] + ((along_v[1] - along_v[0]) * fu >> 9)

                # minimum intensity flips the comparison of the shared peak register
                if count == 0 or (s < peak if plane["mode"] == 3 else s > peak):
                    peak = s
                total += s >> 4
                count += 1
                if not done:
                    weight = transmittance * table[table_base | (s >> 8)] >> 8
                    colour += weight * s >> 16
                    transmittance -= weight
                    done = transmittance < plane["stop"]

            x, y, z = x + ray[0], y + ray[1], z + ray[2]
            r2, g = r2 + 2 * g + dd, g + dd

        results = [
            (peak + 128) >> 8,
            ((((total * recip[count]) >> 16) + 8) >> 4) if count else 0,
            (colour + 128) >> 8,
            (peak + 128) >> 8,
        ]
        pixels.append(min(255, results[plane["mode"]]))
        nodata.append(int(count == 0))
    return pixels, nodata, start_errors


def main():
    parser = argparse.ArgumentParser(description="re-render engine vectors from their own files")
    parser.add_argument("--beams", type=int, required=True)
    parser.add_argument("--samples", type=int, required=True)
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    passed = failed = 0
    for folder in args.folders:
        try:
            pixels, nodata, start_errors = render(folder, args.beams, args.samples)
            expect = [int(x, 16) for x in read_hex(folder + "/expect.hex")]
            expect_nodata = [int(x) for x in read_hex(folder + "/nodata.hex")]
            wrong = sum(a != b for a, b in zip(pixels, expect)) + abs(len(pixels) - len(expect))
            wrong_nodata = sum(a != b for a, b in zip(nodata, expect_nodata)) + abs(len(nodata) - len(expect_nodata))
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"FAIL {folder}: {error}")
            failed += 1
            continue
        if wrong == 0 and wrong_nodata == 0 and start_errors == 0 and pixels:
            print(f"pass {folder}: {len(pixels)} rays, mode {read_keys(folder + '/plane.txt')['mode']}, "
                  f"{sum(nodata)} without data")
            passed += 1
        else:
            print(f"FAIL {folder}: {wrong} pixels and {wrong_nodata} no-data flags differ, "
                  f"{start_errors} ray starts inconsistent")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
