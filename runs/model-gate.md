# Model gate

The gate renders every case of the listed configurations with the fixed-point model and with its double-precision twin, from the same register values, and counts per case and mode the output pixels where the two differ by at most one gray level. Each case and mode is counted once before the gray map and once under each listed map, which then replaces the case's own maps on every plane. A case and mode passes when every map reaches 99 % or more.

Run on 8e28ba3e2fe4cf9ae74a31b1b08374d6e91c4a0a with `slabgen gate --config ci --config full`.

## Configuration ci

| Case | Mode | Pixels | Before map | identity | invert | window | gamma | Largest difference | Validity | Lookup | Position | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| wires-a | max | 256 | 100.00 % | 100.00 % | 100.00 % | 95.31 % | 98.83 % | 1 | 0 | 0 | 0 | miss |
| wires-a | mean | 256 | 100.00 % | 100.00 % | 100.00 % | 96.48 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| wires-a | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 96.09 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| wires-b | max | 256 | 100.00 % | 100.00 % | 100.00 % | 89.45 % | 98.44 % | 1 | 0 | 0 | 0 | miss |
| wires-b | mean | 256 | 100.00 % | 100.00 % | 100.00 % | 95.31 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| wires-b | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 92.97 % | 99.22 % | 1 | 0 | 0 | 0 | miss |
| wires-c | max | 256 | 99.22 % | 99.22 % | 99.22 % | 91.41 % | 98.05 % | 2 | 0 | 0 | 2 | miss |
| wires-c | mean | 256 | 99.61 % | 99.61 % | 99.61 % | 93.75 % | 99.22 % | 4 | 1 | 0 | 0 | miss |
| wires-c | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 97.27 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| spheres-a | max | 256 | 100.00 % | 100.00 % | 100.00 % | 98.83 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| spheres-a | mean | 256 | 100.00 % | 100.00 % | 100.00 % | 99.61 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| spheres-a | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 98.05 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| spheres-b | max | 256 | 100.00 % | 100.00 % | 100.00 % | 99.61 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| spheres-b | mean | 256 | 100.00 % | 100.00 % | 100.00 % | 99.22 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| spheres-b | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 98.83 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| spheres-c | max | 256 | 100.00 % | 100.00 % | 100.00 % | 98.05 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| spheres-c | mean | 256 | 100.00 % | 100.00 % | 100.00 % | 100.00 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| spheres-c | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 99.22 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| shell-a | max | 256 | 100.00 % | 100.00 % | 100.00 % | 98.83 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| shell-a | mean | 256 | 100.00 % | 100.00 % | 100.00 % | 98.05 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| shell-a | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 99.22 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| shell-b | max | 256 | 100.00 % | 100.00 % | 100.00 % | 99.22 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| shell-b | mean | 256 | 100.00 % | 100.00 % | 100.00 % | 99.61 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| shell-b | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 99.22 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| shell-c | max | 256 | 100.00 % | 100.00 % | 100.00 % | 99.61 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| shell-c | mean | 256 | 100.00 % | 100.00 % | 100.00 % | 100.00 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| shell-c | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 100.00 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| wires-min-a | min | 768 | 100.00 % | 100.00 % | 100.00 % | 98.57 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| wires-min-b | min | 768 | 100.00 % | 100.00 % | 100.00 % | 95.83 % | 99.87 % | 1 | 0 | 0 | 0 | miss |
| wires-min-c | min | 768 | 100.00 % | 100.00 % | 100.00 % | 96.88 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| spheres-min-a | min | 768 | 100.00 % | 100.00 % | 100.00 % | 99.74 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| spheres-min-b | min | 768 | 100.00 % | 100.00 % | 100.00 % | 99.87 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| spheres-min-c | min | 768 | 100.00 % | 100.00 % | 100.00 % | 100.00 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| shell-min-a | min | 768 | 100.00 % | 100.00 % | 100.00 % | 99.87 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| shell-min-b | min | 768 | 100.00 % | 100.00 % | 100.00 % | 99.61 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| shell-min-c | min | 768 | 100.00 % | 100.00 % | 100.00 % | 99.09 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| behind-probe | max | 256 | 100.00 % | 100.00 % | 100.00 % | 94.92 % | 98.83 % | 1 | 0 | 0 | 0 | miss |
| behind-probe | mean | 256 | 100.00 % | 100.00 % | 100.00 % | 94.92 % | 99.61 % | 1 | 0 | 0 | 0 | miss |
| behind-probe | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 93.75 % | 99.61 % | 1 | 0 | 0 | 0 | miss |
| behind-probe-min | min | 768 | 100.00 % | 100.00 % | 100.00 % | 97.79 % | 99.87 % | 1 | 0 | 0 | 0 | miss |
| map-invert-apex | max | 256 | 100.00 % | 100.00 % | 100.00 % | 94.92 % | 98.83 % | 1 | 0 | 0 | 0 | miss |
| map-invert-apex | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 93.36 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| map-invert-apex | min | 256 | 100.00 % | 100.00 % | 100.00 % | 97.27 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| map-a | max | 256 | 100.00 % | 100.00 % | 100.00 % | 98.83 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| map-a | mean | 256 | 100.00 % | 100.00 % | 100.00 % | 99.61 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| map-a | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 98.05 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| map-b | max | 256 | 100.00 % | 100.00 % | 100.00 % | 98.83 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| map-b | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 99.61 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| map-b | min | 256 | 100.00 % | 100.00 % | 100.00 % | 99.61 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| map-change | max | 256 | 100.00 % | 100.00 % | 100.00 % | 98.83 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| map-change | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 99.61 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| map-change | min | 256 | 100.00 % | 100.00 % | 100.00 % | 100.00 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| early-stop | composite | 768 | 99.74 % | 99.74 % | 99.74 % | 99.09 % | 100.00 % | 6 | 1 | 1 | 0 | pass |
| link-bad-crc | max | 256 | 100.00 % | 100.00 % | 100.00 % | 98.83 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| link-bad-crc | mean | 256 | 100.00 % | 100.00 % | 100.00 % | 99.61 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| link-bad-crc | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 98.05 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| link-missing-beam | max | 256 | 100.00 % | 100.00 % | 100.00 % | 99.61 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| link-missing-beam | mean | 256 | 100.00 % | 100.00 % | 100.00 % | 99.22 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| link-missing-beam | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 98.83 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| link-reordered-beam | max | 256 | 100.00 % | 100.00 % | 100.00 % | 98.05 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| link-reordered-beam | mean | 256 | 100.00 % | 100.00 % | 100.00 % | 100.00 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| link-reordered-beam | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 99.22 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| link-wrong-number | max | 256 | 100.00 % | 100.00 % | 100.00 % | 98.83 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| link-wrong-number | mean | 256 | 100.00 % | 100.00 % | 100.00 % | 99.61 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| link-wrong-number | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 98.05 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| link-truncated | max | 256 | 100.00 % | 100.00 % | 100.00 % | 99.61 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| link-truncated | mean | 256 | 100.00 % | 100.00 % | 100.00 % | 99.22 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| link-truncated | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 98.83 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| link-bad-last | max | 256 | 100.00 % | 100.00 % | 100.00 % | 98.05 % | 100.00 % | 1 | 0 | 0 | 0 | miss |
| link-bad-last | mean | 256 | 100.00 % | 100.00 % | 100.00 % | 100.00 % | 100.00 % | 1 | 0 | 0 | 0 | pass |
| link-bad-last | composite | 256 | 100.00 % | 100.00 % | 100.00 % | 99.22 % | 100.00 % | 1 | 0 | 0 | 0 | pass |

## Configuration full

| Case | Mode | Pixels | Before map | identity | invert | window | gamma | Largest difference | Validity | Lookup | Position | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| wires-a | max | 147456 | 99.99 % | 99.99 % | 99.99 % | 98.96 % | 99.95 % | 19 | 6 | 0 | 5 | miss |
| wires-a | mean | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.83 % | 99.99 % | 19 | 6 | 0 | 1 | pass |
| wires-a | composite | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.28 % | 100.00 % | 2 | 0 | 3 | 0 | pass |
| wires-b | max | 147456 | 99.97 % | 99.97 % | 99.97 % | 97.51 % | 99.21 % | 45 | 19 | 0 | 32 | miss |
| wires-b | mean | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.10 % | 99.99 % | 20 | 4 | 0 | 0 | pass |
| wires-b | composite | 147456 | 99.98 % | 99.98 % | 99.98 % | 98.89 % | 99.93 % | 13 | 2 | 22 | 0 | miss |
| wires-c | max | 147456 | 99.98 % | 99.98 % | 99.98 % | 97.72 % | 99.75 % | 19 | 5 | 0 | 27 | miss |
| wires-c | mean | 147456 | 99.99 % | 99.99 % | 99.99 % | 99.57 % | 99.99 % | 26 | 19 | 0 | 0 | pass |
| wires-c | composite | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.67 % | 99.98 % | 2 | 0 | 4 | 0 | pass |
| spheres-a | max | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.28 % | 99.92 % | 32 | 6 | 0 | 0 | pass |
| spheres-a | mean | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.61 % | 99.99 % | 1 | 0 | 0 | 0 | pass |
| spheres-a | composite | 147456 | 100.00 % | 100.00 % | 100.00 % | 98.84 % | 99.82 % | 2 | 0 | 1 | 0 | miss |
| spheres-b | max | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.71 % | 100.00 % | 29 | 2 | 0 | 0 | pass |
| spheres-b | mean | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.17 % | 99.96 % | 32 | 2 | 0 | 0 | pass |
| spheres-b | composite | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.35 % | 99.97 % | 1 | 0 | 0 | 0 | pass |
| spheres-c | max | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.06 % | 99.91 % | 32 | 6 | 0 | 0 | pass |
| spheres-c | mean | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.23 % | 99.96 % | 30 | 6 | 0 | 0 | pass |
| spheres-c | composite | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.07 % | 99.88 % | 1 | 0 | 0 | 0 | pass |
| shell-a | max | 147456 | 99.99 % | 99.99 % | 99.99 % | 97.44 % | 99.64 % | 3 | 21 | 0 | 0 | miss |
| shell-a | mean | 147456 | 100.00 % | 100.00 % | 100.00 % | 98.10 % | 99.83 % | 46 | 5 | 0 | 0 | miss |
| shell-a | composite | 147456 | 100.00 % | 100.00 % | 99.99 % | 98.28 % | 99.83 % | 2 | 7 | 0 | 0 | miss |
| shell-b | max | 147456 | 100.00 % | 100.00 % | 100.00 % | 98.02 % | 99.73 % | 47 | 5 | 0 | 0 | miss |
| shell-b | mean | 147456 | 100.00 % | 100.00 % | 100.00 % | 98.13 % | 99.85 % | 48 | 6 | 0 | 0 | miss |
| shell-b | composite | 147456 | 99.99 % | 99.99 % | 99.99 % | 98.25 % | 99.85 % | 2 | 9 | 0 | 0 | miss |
| shell-c | max | 147456 | 100.00 % | 100.00 % | 100.00 % | 98.39 % | 99.81 % | 47 | 6 | 0 | 0 | miss |
| shell-c | mean | 147456 | 100.00 % | 100.00 % | 100.00 % | 98.53 % | 99.86 % | 46 | 6 | 0 | 0 | miss |
| shell-c | composite | 147456 | 99.99 % | 99.99 % | 99.99 % | 98.11 % | 99.82 % | 2 | 10 | 2 | 0 | miss |
| wires-min-a | min | 442368 | 100.00 % | 100.00 % | 100.00 % | 99.91 % | 99.99 % | 18 | 16 | 0 | 0 | pass |
| wires-min-b | min | 442368 | 99.99 % | 99.99 % | 99.99 % | 99.85 % | 100.00 % | 45 | 22 | 0 | 1 | pass |
| wires-min-c | min | 442368 | 100.00 % | 100.00 % | 100.00 % | 99.91 % | 100.00 % | 26 | 14 | 0 | 0 | pass |
| spheres-min-a | min | 442368 | 100.00 % | 100.00 % | 100.00 % | 99.57 % | 99.96 % | 33 | 9 | 0 | 0 | pass |
| spheres-min-b | min | 442368 | 100.00 % | 100.00 % | 100.00 % | 99.65 % | 99.99 % | 32 | 11 | 0 | 0 | pass |
| spheres-min-c | min | 442368 | 100.00 % | 100.00 % | 100.00 % | 99.39 % | 99.97 % | 32 | 16 | 0 | 0 | pass |
| shell-min-a | min | 442368 | 100.00 % | 100.00 % | 100.00 % | 98.25 % | 99.89 % | 48 | 12 | 0 | 0 | miss |
| shell-min-b | min | 442368 | 100.00 % | 100.00 % | 100.00 % | 98.34 % | 99.90 % | 48 | 18 | 0 | 0 | miss |
| shell-min-c | min | 442368 | 99.99 % | 99.99 % | 99.99 % | 98.47 % | 99.88 % | 47 | 23 | 0 | 0 | miss |
| behind-probe | max | 147456 | 99.99 % | 99.99 % | 99.99 % | 99.14 % | 99.95 % | 20 | 8 | 0 | 5 | pass |
| behind-probe | mean | 147456 | 99.99 % | 99.99 % | 99.99 % | 99.72 % | 99.99 % | 113 | 10 | 0 | 0 | pass |
| behind-probe | composite | 147456 | 100.00 % | 100.00 % | 99.99 % | 99.63 % | 100.00 % | 2 | 0 | 5 | 0 | pass |
| behind-probe-min | min | 442368 | 100.00 % | 100.00 % | 100.00 % | 99.94 % | 100.00 % | 113 | 16 | 0 | 0 | pass |
| map-invert-apex | max | 147456 | 99.99 % | 99.99 % | 99.99 % | 99.14 % | 99.95 % | 20 | 8 | 0 | 5 | pass |
| map-invert-apex | composite | 147456 | 99.99 % | 99.99 % | 99.99 % | 99.38 % | 99.99 % | 18 | 9 | 9 | 0 | pass |
| map-invert-apex | min | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.97 % | 100.00 % | 18 | 3 | 0 | 0 | pass |
| map-a | max | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.28 % | 99.92 % | 32 | 6 | 0 | 0 | pass |
| map-a | mean | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.61 % | 99.99 % | 1 | 0 | 0 | 0 | pass |
| map-a | composite | 147456 | 100.00 % | 100.00 % | 100.00 % | 98.84 % | 99.82 % | 2 | 0 | 1 | 0 | miss |
| map-b | max | 147456 | 99.99 % | 99.99 % | 99.99 % | 98.00 % | 99.73 % | 48 | 8 | 0 | 0 | miss |
| map-b | composite | 147456 | 100.00 % | 100.00 % | 100.00 % | 98.14 % | 99.82 % | 2 | 2 | 0 | 0 | miss |
| map-b | min | 147456 | 100.00 % | 100.00 % | 100.00 % | 98.18 % | 99.89 % | 48 | 6 | 0 | 0 | miss |
| map-change | max | 147456 | 99.99 % | 99.99 % | 99.99 % | 97.79 % | 99.70 % | 47 | 11 | 0 | 0 | miss |
| map-change | composite | 147456 | 99.99 % | 99.99 % | 99.99 % | 98.49 % | 99.86 % | 22 | 6 | 6 | 0 | miss |
| map-change | min | 147456 | 100.00 % | 100.00 % | 100.00 % | 98.53 % | 99.86 % | 43 | 6 | 0 | 0 | miss |
| early-stop | composite | 442368 | 99.97 % | 99.97 % | 99.97 % | 99.35 % | 99.93 % | 29 | 43 | 75 | 0 | pass |
| link-bad-crc | max | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.28 % | 99.92 % | 32 | 6 | 0 | 0 | pass |
| link-bad-crc | mean | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.61 % | 99.99 % | 1 | 0 | 0 | 0 | pass |
| link-bad-crc | composite | 147456 | 100.00 % | 100.00 % | 100.00 % | 98.84 % | 99.82 % | 2 | 0 | 1 | 0 | miss |
| link-missing-beam | max | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.71 % | 100.00 % | 29 | 2 | 0 | 0 | pass |
| link-missing-beam | mean | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.17 % | 99.96 % | 32 | 2 | 0 | 0 | pass |
| link-missing-beam | composite | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.35 % | 99.97 % | 1 | 0 | 0 | 0 | pass |
| link-reordered-beam | max | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.06 % | 99.91 % | 32 | 6 | 0 | 0 | pass |
| link-reordered-beam | mean | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.23 % | 99.96 % | 30 | 6 | 0 | 0 | pass |
| link-reordered-beam | composite | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.07 % | 99.88 % | 1 | 0 | 0 | 0 | pass |
| link-wrong-number | max | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.28 % | 99.92 % | 32 | 6 | 0 | 0 | pass |
| link-wrong-number | mean | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.61 % | 99.99 % | 1 | 0 | 0 | 0 | pass |
| link-wrong-number | composite | 147456 | 100.00 % | 100.00 % | 100.00 % | 98.84 % | 99.82 % | 2 | 0 | 1 | 0 | miss |
| link-truncated | max | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.71 % | 100.00 % | 29 | 2 | 0 | 0 | pass |
| link-truncated | mean | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.17 % | 99.96 % | 32 | 2 | 0 | 0 | pass |
| link-truncated | composite | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.35 % | 99.97 % | 1 | 0 | 0 | 0 | pass |
| link-bad-last | max | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.06 % | 99.91 % | 32 | 6 | 0 | 0 | pass |
| link-bad-last | mean | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.23 % | 99.96 % | 30 | 6 | 0 | 0 | pass |
| link-bad-last | composite | 147456 | 100.00 % | 100.00 % | 100.00 % | 99.07 % | 99.88 % | 1 | 0 | 0 | 0 | pass |

## Summary by map

| Configuration | Map | Rows passed | Lowest share | Where |
|---|---|---|---|---|
| ci | before map | 71 of 71 | 99.22 % | wires-c max |
| ci | identity | 71 of 71 | 99.22 % | wires-c max |
| ci | invert | 71 of 71 | 99.22 % | wires-c max |
| ci | window | 34 of 71 | 89.45 % | wires-b max |
| ci | gamma | 66 of 71 | 98.05 % | wires-c max |
| full | before map | 71 of 71 | 99.97 % | wires-b max |
| full | identity | 71 of 71 | 99.97 % | wires-b max |
| full | invert | 71 of 71 | 99.97 % | wires-b max |
| full | window | 45 of 71 | 97.44 % | shell-a max |
| full | gamma | 71 of 71 | 99.21 % | wires-b max |

Result: 79 passed, 63 missed. The misses, with the maps below the bar, are:

- ci wires-a max: window 95.31 %, gamma 98.83 %
- ci wires-a mean: window 96.48 %
- ci wires-a composite: window 96.09 %
- ci wires-b max: window 89.45 %, gamma 98.44 %
- ci wires-b mean: window 95.31 %
- ci wires-b composite: window 92.97 %
- ci wires-c max: window 91.41 %, gamma 98.05 %
- ci wires-c mean: window 93.75 %
- ci wires-c composite: window 97.27 %
- ci spheres-a max: window 98.83 %
- ci spheres-a composite: window 98.05 %
- ci spheres-b composite: window 98.83 %
- ci spheres-c max: window 98.05 %
- ci shell-a max: window 98.83 %
- ci shell-a mean: window 98.05 %
- ci wires-min-a min: window 98.57 %
- ci wires-min-b min: window 95.83 %
- ci wires-min-c min: window 96.88 %
- ci behind-probe max: window 94.92 %, gamma 98.83 %
- ci behind-probe mean: window 94.92 %
- ci behind-probe composite: window 93.75 %
- ci behind-probe-min min: window 97.79 %
- ci map-invert-apex max: window 94.92 %, gamma 98.83 %
- ci map-invert-apex composite: window 93.36 %
- ci map-invert-apex min: window 97.27 %
- ci map-a max: window 98.83 %
- ci map-a composite: window 98.05 %
- ci map-b max: window 98.83 %
- ci map-change max: window 98.83 %
- ci link-bad-crc max: window 98.83 %
- ci link-bad-crc composite: window 98.05 %
- ci link-missing-beam composite: window 98.83 %
- ci link-reordered-beam max: window 98.05 %
- ci link-wrong-number max: window 98.83 %
- ci link-wrong-number composite: window 98.05 %
- ci link-truncated composite: window 98.83 %
- ci link-bad-last max: window 98.05 %
- full wires-a max: window 98.96 %
- full wires-b max: window 97.51 %
- full wires-b composite: window 98.89 %
- full wires-c max: window 97.72 %
- full spheres-a composite: window 98.84 %
- full shell-a max: window 97.44 %
- full shell-a mean: window 98.10 %
- full shell-a composite: window 98.28 %
- full shell-b max: window 98.02 %
- full shell-b mean: window 98.13 %
- full shell-b composite: window 98.25 %
- full shell-c max: window 98.39 %
- full shell-c mean: window 98.53 %
- full shell-c composite: window 98.11 %
- full shell-min-a min: window 98.25 %
- full shell-min-b min: window 98.34 %
- full shell-min-c min: window 98.47 %
- full map-a composite: window 98.84 %
- full map-b max: window 98.00 %
- full map-b composite: window 98.14 %
- full map-b min: window 98.18 %
- full map-change max: window 97.79 %
- full map-change composite: window 98.49 %
- full map-change min: window 98.53 %
- full link-bad-crc composite: window 98.84 %
- full link-wrong-number composite: window 98.84 %

The largest difference and the causes are those before the map. Every pixel that differs by more than one level is counted under one cause, the first that applies along its ray. Validity means that a sample is valid in the model and not in the twin, or the reverse, which happens at the edge of the volume and at the z test. Lookup means that a composite sample reads the opacity entry next to the twin's, because the two sample values lie on either side of an integer. Position covers the rest, where the model's sample position, accurate to 1/256 of a beam, meets a steep intensity edge.

A map is applied to the model's and the twin's 8-bit values, so a pixel one level apart before the map is up to the map's slope apart after it. The window map has a slope of 2 from 64 to 191 and the gamma map a slope of up to 2 near the top, so they miss where one-level differences gather in those ranges, while the identity and the inverting map keep the figure before the map, apart from no-data pixels on which model and twin disagree.

The gate compares the model with its twin only. Agreement of the RTL with the model is checked by the testbenches against expect.hex and is not part of this record.
