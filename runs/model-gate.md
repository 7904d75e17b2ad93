# Model gate

The gate renders every case of the listed configurations with the fixed-point model and with its double-precision twin, from the same register values, and counts per case and mode the output pixels where the two differ by at most one gray level. Each case and mode is counted once before the gray map and once under each listed map, which then replaces the case's own maps on every plane. The twin carries its unrounded result to the map, reads the 256 entries as a function linear between entries v and v + 1 and rounds once, at the pixel. A case and mode passes when every map reaches 99 % or more against that twin.

Run on 55893edf4ea9552280eb38aedd1b4a5aac4b8d09 with `slabgen gate --config ci --config full`.

Each map cell gives the share against the twin that rounds once and, in parentheses, the share against the twin of release 1.1, which rounds its result to 8 bits and then looks the map up.

## Configuration ci

| Case | Mode | Pixels | Before map | identity | invert | window | gamma | Largest difference | Result |
|---|---|---|---|---|---|---|---|---|---|
| wires-a | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (97.27 %) | 100.00 % (99.61 %) | 1 | pass |
| wires-a | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.44 %) | 100.00 % (100.00 %) | 1 | pass |
| wires-a | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (98.05 %) | 100.00 % (100.00 %) | 1 | pass |
| wires-b | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.22 % (91.41 %) | 99.61 % (98.44 %) | 1 | pass |
| wires-b | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (96.48 %) | 100.00 % (100.00 %) | 1 | pass |
| wires-b | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (96.09 %) | 100.00 % (99.61 %) | 1 | pass |
| wires-c | max | 256 | 99.61 % | 99.61 % (99.61 %) | 99.61 % (99.61 %) | 99.22 % (93.75 %) | 99.61 % (98.44 %) | 2 | pass |
| wires-c | mean | 256 | 99.61 % | 99.61 % (99.61 %) | 99.61 % (99.61 %) | 99.22 % (95.70 %) | 99.61 % (99.22 %) | 4 | pass |
| wires-c | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-a | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-a | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-a | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.05 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-b | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-b | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-b | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-c | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.44 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-c | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-c | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-a | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-a | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-a | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-b | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-b | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-b | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-c | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 0 | pass |
| shell-c | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-c | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| wires-min-a | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.48 %) | 100.00 % (100.00 %) | 1 | pass |
| wires-min-b | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.48 % (96.88 %) | 100.00 % (99.87 %) | 1 | pass |
| wires-min-c | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.70 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-min-a | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.74 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-min-b | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.87 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-min-c | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-min-a | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.87 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-min-b | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.87 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-min-c | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| behind-probe | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (96.48 %) | 100.00 % (99.22 %) | 1 | pass |
| behind-probe | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (96.09 %) | 100.00 % (99.61 %) | 1 | pass |
| behind-probe | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.22 % (95.70 %) | 100.00 % (100.00 %) | 1 | pass |
| behind-probe-min | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (98.31 %) | 100.00 % (99.87 %) | 1 | pass |
| map-invert-apex | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (96.48 %) | 100.00 % (99.22 %) | 1 | pass |
| map-invert-apex | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (93.75 %) | 100.00 % (100.00 %) | 1 | pass |
| map-invert-apex | min | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.05 %) | 100.00 % (100.00 %) | 1 | pass |
| map-a | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| map-a | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| map-a | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.05 %) | 100.00 % (100.00 %) | 1 | pass |
| map-b | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| map-b | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| map-b | min | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| map-change | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| map-change | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| map-change | min | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 0 | pass |
| early-stop | composite | 768 | 99.74 % | 99.74 % (99.74 %) | 99.74 % (99.74 %) | 99.87 % (99.48 %) | 100.00 % (100.00 %) | 6 | pass |
| link-bad-crc | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| link-bad-crc | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| link-bad-crc | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.05 %) | 100.00 % (100.00 %) | 1 | pass |
| link-missing-beam | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| link-missing-beam | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| link-missing-beam | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| link-reordered-beam | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.44 %) | 100.00 % (100.00 %) | 1 | pass |
| link-reordered-beam | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| link-reordered-beam | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| link-wrong-number | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| link-wrong-number | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| link-wrong-number | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.05 %) | 100.00 % (100.00 %) | 1 | pass |
| link-truncated | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| link-truncated | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| link-truncated | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| link-bad-last | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.44 %) | 100.00 % (100.00 %) | 1 | pass |
| link-bad-last | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| link-bad-last | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |

## Configuration full

| Case | Mode | Pixels | Before map | identity | invert | window | gamma | Largest difference | Result |
|---|---|---|---|---|---|---|---|---|---|
| wires-a | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.92 % (99.39 %) | 99.99 % (99.97 %) | 19 | pass |
| wires-a | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.88 %) | 100.00 % (99.99 %) | 19 | pass |
| wires-a | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.86 % (99.53 %) | 100.00 % (100.00 %) | 1 | pass |
| wires-b | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.56 % (98.33 %) | 99.77 % (99.43 %) | 45 | pass |
| wires-b | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.95 % (99.40 %) | 100.00 % (99.99 %) | 20 | pass |
| wires-b | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 99.99 % (99.99 %) | 99.82 % (99.30 %) | 99.99 % (99.96 %) | 13 | pass |
| wires-c | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.70 % (98.58 %) | 99.94 % (99.84 %) | 19 | pass |
| wires-c | mean | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.99 % (99.71 %) | 99.99 % (99.99 %) | 26 | pass |
| wires-c | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.93 % (99.76 %) | 100.00 % (99.99 %) | 1 | pass |
| spheres-a | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.56 %) | 99.99 % (99.93 %) | 32 | pass |
| spheres-a | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.73 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-a | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.95 % (99.20 %) | 99.99 % (99.87 %) | 1 | pass |
| spheres-b | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.80 %) | 100.00 % (100.00 %) | 29 | pass |
| spheres-b | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.41 %) | 100.00 % (99.97 %) | 32 | pass |
| spheres-b | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.54 %) | 100.00 % (99.97 %) | 1 | pass |
| spheres-c | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.37 %) | 99.99 % (99.94 %) | 32 | pass |
| spheres-c | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.48 %) | 100.00 % (99.97 %) | 30 | pass |
| spheres-c | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.35 %) | 100.00 % (99.92 %) | 1 | pass |
| shell-a | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.92 % (98.32 %) | 99.99 % (99.77 %) | 3 | pass |
| shell-a | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.96 % (98.76 %) | 100.00 % (99.88 %) | 46 | pass |
| shell-a | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 99.99 % (99.99 %) | 99.93 % (98.79 %) | 100.00 % (99.88 %) | 2 | pass |
| shell-b | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.94 % (98.73 %) | 99.99 % (99.83 %) | 47 | pass |
| shell-b | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.97 % (98.72 %) | 100.00 % (99.89 %) | 48 | pass |
| shell-b | composite | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.95 % (98.81 %) | 100.00 % (99.89 %) | 2 | pass |
| shell-c | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.97 % (98.94 %) | 99.99 % (99.87 %) | 47 | pass |
| shell-c | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.02 %) | 99.99 % (99.90 %) | 46 | pass |
| shell-c | composite | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.92 % (98.80 %) | 100.00 % (99.88 %) | 2 | pass |
| wires-min-a | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.94 %) | 100.00 % (100.00 %) | 18 | pass |
| wires-min-b | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.91 %) | 100.00 % (100.00 %) | 45 | pass |
| wires-min-c | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.94 %) | 100.00 % (100.00 %) | 26 | pass |
| spheres-min-a | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.73 %) | 100.00 % (99.98 %) | 33 | pass |
| spheres-min-b | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.76 %) | 100.00 % (99.99 %) | 32 | pass |
| spheres-min-c | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.59 %) | 100.00 % (99.98 %) | 32 | pass |
| shell-min-a | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.96 % (98.83 %) | 100.00 % (99.93 %) | 48 | pass |
| shell-min-b | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.97 % (98.92 %) | 100.00 % (99.94 %) | 48 | pass |
| shell-min-c | min | 442368 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.97 % (98.97 %) | 99.99 % (99.92 %) | 47 | pass |
| behind-probe | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.92 % (99.45 %) | 99.99 % (99.96 %) | 20 | pass |
| behind-probe | mean | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.99 % (99.81 %) | 100.00 % (99.99 %) | 113 | pass |
| behind-probe | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.97 % (99.74 %) | 100.00 % (100.00 %) | 1 | pass |
| behind-probe-min | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.96 %) | 100.00 % (100.00 %) | 113 | pass |
| map-invert-apex | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.92 % (99.45 %) | 99.99 % (99.96 %) | 20 | pass |
| map-invert-apex | composite | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.91 % (99.55 %) | 100.00 % (99.99 %) | 18 | pass |
| map-invert-apex | min | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.98 %) | 100.00 % (100.00 %) | 18 | pass |
| map-a | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.56 %) | 99.99 % (99.93 %) | 32 | pass |
| map-a | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.73 %) | 100.00 % (100.00 %) | 1 | pass |
| map-a | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.95 % (99.20 %) | 99.99 % (99.87 %) | 1 | pass |
| map-b | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.93 % (98.72 %) | 99.99 % (99.82 %) | 48 | pass |
| map-b | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.94 % (98.84 %) | 100.00 % (99.89 %) | 2 | pass |
| map-b | min | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.97 % (98.78 %) | 100.00 % (99.93 %) | 48 | pass |
| map-change | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.94 % (98.56 %) | 99.99 % (99.80 %) | 47 | pass |
| map-change | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.94 % (98.96 %) | 99.99 % (99.90 %) | 22 | pass |
| map-change | min | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.00 %) | 100.00 % (99.91 %) | 43 | pass |
| early-stop | composite | 442368 | 99.98 % | 99.98 % (99.98 %) | 99.98 % (99.98 %) | 99.97 % (99.56 %) | 99.99 % (99.95 %) | 29 | pass |
| link-bad-crc | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.56 %) | 99.99 % (99.93 %) | 32 | pass |
| link-bad-crc | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.73 %) | 100.00 % (100.00 %) | 1 | pass |
| link-bad-crc | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.95 % (99.20 %) | 99.99 % (99.87 %) | 1 | pass |
| link-missing-beam | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.80 %) | 100.00 % (100.00 %) | 29 | pass |
| link-missing-beam | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.41 %) | 100.00 % (99.97 %) | 32 | pass |
| link-missing-beam | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.54 %) | 100.00 % (99.97 %) | 1 | pass |
| link-reordered-beam | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.37 %) | 99.99 % (99.94 %) | 32 | pass |
| link-reordered-beam | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.48 %) | 100.00 % (99.97 %) | 30 | pass |
| link-reordered-beam | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.35 %) | 100.00 % (99.92 %) | 1 | pass |
| link-wrong-number | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.56 %) | 99.99 % (99.93 %) | 32 | pass |
| link-wrong-number | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.73 %) | 100.00 % (100.00 %) | 1 | pass |
| link-wrong-number | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.95 % (99.20 %) | 99.99 % (99.87 %) | 1 | pass |
| link-truncated | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.80 %) | 100.00 % (100.00 %) | 29 | pass |
| link-truncated | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.41 %) | 100.00 % (99.97 %) | 32 | pass |
| link-truncated | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.54 %) | 100.00 % (99.97 %) | 1 | pass |
| link-bad-last | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.37 %) | 99.99 % (99.94 %) | 32 | pass |
| link-bad-last | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.48 %) | 100.00 % (99.97 %) | 30 | pass |
| link-bad-last | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.35 %) | 100.00 % (99.92 %) | 1 | pass |

## Causes

Pixels more than one level from the twin, by cause, for every case, mode and map with any.

| Configuration | Case | Mode | Map | Pixels off | Validity | Lookup | Index | Position |
|---|---|---|---|---|---|---|---|---|
| ci | wires-a | composite | window | 1 | 0 | 1 | 0 | 0 |
| ci | wires-b | max | window | 2 | 0 | 0 | 2 | 0 |
| ci | wires-b | max | gamma | 1 | 0 | 0 | 1 | 0 |
| ci | wires-b | mean | window | 1 | 0 | 0 | 1 | 0 |
| ci | wires-b | composite | window | 1 | 0 | 1 | 0 | 0 |
| ci | wires-c | max | before map | 1 | 0 | 0 | 0 | 1 |
| ci | wires-c | max | identity | 1 | 0 | 0 | 0 | 1 |
| ci | wires-c | max | invert | 1 | 0 | 0 | 0 | 1 |
| ci | wires-c | max | window | 2 | 0 | 0 | 2 | 0 |
| ci | wires-c | max | gamma | 1 | 0 | 0 | 0 | 1 |
| ci | wires-c | mean | before map | 1 | 1 | 0 | 0 | 0 |
| ci | wires-c | mean | identity | 1 | 1 | 0 | 0 | 0 |
| ci | wires-c | mean | invert | 1 | 1 | 0 | 0 | 0 |
| ci | wires-c | mean | window | 2 | 0 | 0 | 2 | 0 |
| ci | wires-c | mean | gamma | 1 | 1 | 0 | 0 | 0 |
| ci | wires-min-b | min | window | 4 | 0 | 0 | 4 | 0 |
| ci | behind-probe | composite | window | 2 | 0 | 2 | 0 | 0 |
| ci | behind-probe-min | min | window | 3 | 0 | 0 | 3 | 0 |
| ci | map-invert-apex | composite | window | 1 | 0 | 1 | 0 | 0 |
| ci | early-stop | composite | before map | 2 | 1 | 1 | 0 | 0 |
| ci | early-stop | composite | identity | 2 | 1 | 1 | 0 | 0 |
| ci | early-stop | composite | invert | 2 | 1 | 1 | 0 | 0 |
| ci | early-stop | composite | window | 1 | 0 | 1 | 0 | 0 |
| full | wires-a | max | before map | 6 | 6 | 0 | 0 | 0 |
| full | wires-a | max | identity | 6 | 6 | 0 | 0 | 0 |
| full | wires-a | max | invert | 6 | 6 | 0 | 0 | 0 |
| full | wires-a | max | window | 115 | 0 | 0 | 108 | 7 |
| full | wires-a | max | gamma | 13 | 0 | 0 | 8 | 5 |
| full | wires-a | mean | before map | 6 | 6 | 0 | 0 | 0 |
| full | wires-a | mean | identity | 6 | 6 | 0 | 0 | 0 |
| full | wires-a | mean | invert | 6 | 6 | 0 | 0 | 0 |
| full | wires-a | mean | window | 32 | 0 | 0 | 29 | 3 |
| full | wires-a | mean | gamma | 1 | 0 | 0 | 1 | 0 |
| full | wires-a | composite | window | 210 | 0 | 209 | 1 | 0 |
| full | wires-b | max | before map | 20 | 19 | 0 | 0 | 1 |
| full | wires-b | max | identity | 20 | 19 | 0 | 0 | 1 |
| full | wires-b | max | invert | 20 | 19 | 0 | 0 | 1 |
| full | wires-b | max | window | 646 | 8 | 0 | 582 | 56 |
| full | wires-b | max | gamma | 333 | 12 | 0 | 264 | 57 |
| full | wires-b | mean | before map | 4 | 4 | 0 | 0 | 0 |
| full | wires-b | mean | identity | 4 | 4 | 0 | 0 | 0 |
| full | wires-b | mean | invert | 4 | 4 | 0 | 0 | 0 |
| full | wires-b | mean | window | 67 | 0 | 0 | 66 | 1 |
| full | wires-b | mean | gamma | 3 | 2 | 0 | 1 | 0 |
| full | wires-b | composite | before map | 3 | 2 | 1 | 0 | 0 |
| full | wires-b | composite | identity | 3 | 2 | 1 | 0 | 0 |
| full | wires-b | composite | invert | 9 | 8 | 1 | 0 | 0 |
| full | wires-b | composite | window | 265 | 0 | 265 | 0 | 0 |
| full | wires-b | composite | gamma | 18 | 1 | 17 | 0 | 0 |
| full | wires-c | max | before map | 5 | 5 | 0 | 0 | 0 |
| full | wires-c | max | identity | 5 | 5 | 0 | 0 | 0 |
| full | wires-c | max | invert | 5 | 5 | 0 | 0 | 0 |
| full | wires-c | max | window | 448 | 0 | 0 | 411 | 37 |
| full | wires-c | max | gamma | 91 | 0 | 0 | 68 | 23 |
| full | wires-c | mean | before map | 19 | 19 | 0 | 0 | 0 |
| full | wires-c | mean | identity | 19 | 19 | 0 | 0 | 0 |
| full | wires-c | mean | invert | 19 | 19 | 0 | 0 | 0 |
| full | wires-c | mean | window | 20 | 12 | 0 | 8 | 0 |
| full | wires-c | mean | gamma | 13 | 13 | 0 | 0 | 0 |
| full | wires-c | composite | invert | 2 | 2 | 0 | 0 | 0 |
| full | wires-c | composite | window | 99 | 0 | 99 | 0 | 0 |
| full | wires-c | composite | gamma | 5 | 0 | 5 | 0 | 0 |
| full | spheres-a | max | before map | 6 | 6 | 0 | 0 | 0 |
| full | spheres-a | max | identity | 6 | 6 | 0 | 0 | 0 |
| full | spheres-a | max | invert | 6 | 6 | 0 | 0 | 0 |
| full | spheres-a | max | window | 25 | 0 | 0 | 24 | 1 |
| full | spheres-a | max | gamma | 14 | 6 | 0 | 8 | 0 |
| full | spheres-a | composite | invert | 3 | 3 | 0 | 0 | 0 |
| full | spheres-a | composite | window | 76 | 0 | 75 | 1 | 0 |
| full | spheres-a | composite | gamma | 8 | 0 | 7 | 1 | 0 |
| full | spheres-b | max | before map | 2 | 2 | 0 | 0 | 0 |
| full | spheres-b | max | identity | 2 | 2 | 0 | 0 | 0 |
| full | spheres-b | max | invert | 2 | 2 | 0 | 0 | 0 |
| full | spheres-b | max | gamma | 2 | 2 | 0 | 0 | 0 |
| full | spheres-b | mean | before map | 2 | 2 | 0 | 0 | 0 |
| full | spheres-b | mean | identity | 2 | 2 | 0 | 0 | 0 |
| full | spheres-b | mean | invert | 2 | 2 | 0 | 0 | 0 |
| full | spheres-b | mean | gamma | 2 | 2 | 0 | 0 | 0 |
| full | spheres-b | composite | invert | 7 | 7 | 0 | 0 | 0 |
| full | spheres-b | composite | window | 18 | 0 | 16 | 2 | 0 |
| full | spheres-c | max | before map | 6 | 6 | 0 | 0 | 0 |
| full | spheres-c | max | identity | 6 | 6 | 0 | 0 | 0 |
| full | spheres-c | max | invert | 6 | 6 | 0 | 0 | 0 |
| full | spheres-c | max | window | 9 | 0 | 0 | 9 | 0 |
| full | spheres-c | max | gamma | 8 | 6 | 0 | 2 | 0 |
| full | spheres-c | mean | before map | 6 | 6 | 0 | 0 | 0 |
| full | spheres-c | mean | identity | 6 | 6 | 0 | 0 | 0 |
| full | spheres-c | mean | invert | 6 | 6 | 0 | 0 | 0 |
| full | spheres-c | mean | window | 1 | 0 | 0 | 1 | 0 |
| full | spheres-c | mean | gamma | 6 | 6 | 0 | 0 | 0 |
| full | spheres-c | composite | invert | 3 | 3 | 0 | 0 | 0 |
| full | spheres-c | composite | window | 8 | 0 | 8 | 0 | 0 |
| full | shell-a | max | before map | 21 | 21 | 0 | 0 | 0 |
| full | shell-a | max | identity | 21 | 21 | 0 | 0 | 0 |
| full | shell-a | max | invert | 21 | 21 | 0 | 0 | 0 |
| full | shell-a | max | window | 124 | 0 | 0 | 124 | 0 |
| full | shell-a | max | gamma | 15 | 0 | 0 | 15 | 0 |
| full | shell-a | mean | before map | 5 | 5 | 0 | 0 | 0 |
| full | shell-a | mean | identity | 5 | 5 | 0 | 0 | 0 |
| full | shell-a | mean | invert | 5 | 5 | 0 | 0 | 0 |
| full | shell-a | mean | window | 64 | 0 | 0 | 64 | 0 |
| full | shell-a | mean | gamma | 5 | 5 | 0 | 0 | 0 |
| full | shell-a | composite | before map | 7 | 7 | 0 | 0 | 0 |
| full | shell-a | composite | identity | 7 | 7 | 0 | 0 | 0 |
| full | shell-a | composite | invert | 9 | 9 | 0 | 0 | 0 |
| full | shell-a | composite | window | 98 | 0 | 92 | 6 | 0 |
| full | shell-a | composite | gamma | 5 | 0 | 4 | 1 | 0 |
| full | shell-b | max | before map | 5 | 5 | 0 | 0 | 0 |
| full | shell-b | max | identity | 5 | 5 | 0 | 0 | 0 |
| full | shell-b | max | invert | 5 | 5 | 0 | 0 | 0 |
| full | shell-b | max | window | 82 | 0 | 0 | 82 | 0 |
| full | shell-b | max | gamma | 13 | 3 | 0 | 10 | 0 |
| full | shell-b | mean | before map | 6 | 6 | 0 | 0 | 0 |
| full | shell-b | mean | identity | 6 | 6 | 0 | 0 | 0 |
| full | shell-b | mean | invert | 6 | 6 | 0 | 0 | 0 |
| full | shell-b | mean | window | 46 | 0 | 0 | 46 | 0 |
| full | shell-b | mean | gamma | 7 | 6 | 0 | 1 | 0 |
| full | shell-b | composite | before map | 10 | 10 | 0 | 0 | 0 |
| full | shell-b | composite | identity | 10 | 10 | 0 | 0 | 0 |
| full | shell-b | composite | invert | 15 | 15 | 0 | 0 | 0 |
| full | shell-b | composite | window | 81 | 0 | 80 | 1 | 0 |
| full | shell-b | composite | gamma | 5 | 0 | 5 | 0 | 0 |
| full | shell-c | max | before map | 6 | 6 | 0 | 0 | 0 |
| full | shell-c | max | identity | 6 | 6 | 0 | 0 | 0 |
| full | shell-c | max | invert | 6 | 6 | 0 | 0 | 0 |
| full | shell-c | max | window | 50 | 0 | 0 | 50 | 0 |
| full | shell-c | max | gamma | 8 | 6 | 0 | 2 | 0 |
| full | shell-c | mean | before map | 6 | 6 | 0 | 0 | 0 |
| full | shell-c | mean | identity | 6 | 6 | 0 | 0 | 0 |
| full | shell-c | mean | invert | 6 | 6 | 0 | 0 | 0 |
| full | shell-c | mean | window | 31 | 0 | 0 | 31 | 0 |
| full | shell-c | mean | gamma | 12 | 6 | 0 | 6 | 0 |
| full | shell-c | composite | before map | 10 | 10 | 0 | 0 | 0 |
| full | shell-c | composite | identity | 10 | 10 | 0 | 0 | 0 |
| full | shell-c | composite | invert | 16 | 16 | 0 | 0 | 0 |
| full | shell-c | composite | window | 123 | 0 | 123 | 0 | 0 |
| full | shell-c | composite | gamma | 5 | 0 | 5 | 0 | 0 |
| full | wires-min-a | min | before map | 16 | 16 | 0 | 0 | 0 |
| full | wires-min-a | min | identity | 16 | 16 | 0 | 0 | 0 |
| full | wires-min-a | min | invert | 16 | 16 | 0 | 0 | 0 |
| full | wires-min-a | min | window | 50 | 0 | 0 | 47 | 3 |
| full | wires-min-a | min | gamma | 7 | 0 | 0 | 7 | 0 |
| full | wires-min-b | min | before map | 22 | 22 | 0 | 0 | 0 |
| full | wires-min-b | min | identity | 22 | 22 | 0 | 0 | 0 |
| full | wires-min-b | min | invert | 22 | 22 | 0 | 0 | 0 |
| full | wires-min-b | min | window | 53 | 3 | 0 | 50 | 0 |
| full | wires-min-b | min | gamma | 8 | 8 | 0 | 0 | 0 |
| full | wires-min-c | min | before map | 14 | 14 | 0 | 0 | 0 |
| full | wires-min-c | min | identity | 14 | 14 | 0 | 0 | 0 |
| full | wires-min-c | min | invert | 14 | 14 | 0 | 0 | 0 |
| full | wires-min-c | min | window | 28 | 0 | 0 | 26 | 2 |
| full | wires-min-c | min | gamma | 5 | 5 | 0 | 0 | 0 |
| full | spheres-min-a | min | before map | 9 | 9 | 0 | 0 | 0 |
| full | spheres-min-a | min | identity | 9 | 9 | 0 | 0 | 0 |
| full | spheres-min-a | min | invert | 9 | 9 | 0 | 0 | 0 |
| full | spheres-min-a | min | window | 15 | 0 | 0 | 15 | 0 |
| full | spheres-min-a | min | gamma | 9 | 9 | 0 | 0 | 0 |
| full | spheres-min-b | min | before map | 11 | 11 | 0 | 0 | 0 |
| full | spheres-min-b | min | identity | 11 | 11 | 0 | 0 | 0 |
| full | spheres-min-b | min | invert | 11 | 11 | 0 | 0 | 0 |
| full | spheres-min-b | min | window | 11 | 0 | 0 | 11 | 0 |
| full | spheres-min-b | min | gamma | 11 | 11 | 0 | 0 | 0 |
| full | spheres-min-c | min | before map | 16 | 16 | 0 | 0 | 0 |
| full | spheres-min-c | min | identity | 16 | 16 | 0 | 0 | 0 |
| full | spheres-min-c | min | invert | 16 | 16 | 0 | 0 | 0 |
| full | spheres-min-c | min | window | 7 | 0 | 0 | 7 | 0 |
| full | spheres-min-c | min | gamma | 15 | 15 | 0 | 0 | 0 |
| full | shell-min-a | min | before map | 13 | 13 | 0 | 0 | 0 |
| full | shell-min-a | min | identity | 13 | 13 | 0 | 0 | 0 |
| full | shell-min-a | min | invert | 13 | 13 | 0 | 0 | 0 |
| full | shell-min-a | min | window | 186 | 0 | 0 | 186 | 0 |
| full | shell-min-a | min | gamma | 12 | 7 | 0 | 5 | 0 |
| full | shell-min-b | min | before map | 18 | 18 | 0 | 0 | 0 |
| full | shell-min-b | min | identity | 18 | 18 | 0 | 0 | 0 |
| full | shell-min-b | min | invert | 18 | 18 | 0 | 0 | 0 |
| full | shell-min-b | min | window | 130 | 0 | 0 | 130 | 0 |
| full | shell-min-b | min | gamma | 20 | 15 | 0 | 5 | 0 |
| full | shell-min-c | min | before map | 23 | 23 | 0 | 0 | 0 |
| full | shell-min-c | min | identity | 23 | 23 | 0 | 0 | 0 |
| full | shell-min-c | min | invert | 23 | 23 | 0 | 0 | 0 |
| full | shell-min-c | min | window | 140 | 0 | 0 | 140 | 0 |
| full | shell-min-c | min | gamma | 26 | 18 | 0 | 8 | 0 |
| full | behind-probe | max | before map | 8 | 8 | 0 | 0 | 0 |
| full | behind-probe | max | identity | 8 | 8 | 0 | 0 | 0 |
| full | behind-probe | max | invert | 8 | 8 | 0 | 0 | 0 |
| full | behind-probe | max | window | 123 | 0 | 0 | 118 | 5 |
| full | behind-probe | max | gamma | 17 | 4 | 0 | 11 | 2 |
| full | behind-probe | mean | before map | 10 | 10 | 0 | 0 | 0 |
| full | behind-probe | mean | identity | 10 | 10 | 0 | 0 | 0 |
| full | behind-probe | mean | invert | 10 | 10 | 0 | 0 | 0 |
| full | behind-probe | mean | window | 22 | 3 | 0 | 18 | 1 |
| full | behind-probe | mean | gamma | 4 | 4 | 0 | 0 | 0 |
| full | behind-probe | composite | invert | 3 | 3 | 0 | 0 | 0 |
| full | behind-probe | composite | window | 44 | 0 | 44 | 0 | 0 |
| full | behind-probe | composite | gamma | 1 | 0 | 1 | 0 | 0 |
| full | behind-probe-min | min | before map | 16 | 16 | 0 | 0 | 0 |
| full | behind-probe-min | min | identity | 16 | 16 | 0 | 0 | 0 |
| full | behind-probe-min | min | invert | 16 | 16 | 0 | 0 | 0 |
| full | behind-probe-min | min | window | 22 | 1 | 0 | 20 | 1 |
| full | behind-probe-min | min | gamma | 3 | 2 | 0 | 1 | 0 |
| full | map-invert-apex | max | before map | 8 | 8 | 0 | 0 | 0 |
| full | map-invert-apex | max | identity | 8 | 8 | 0 | 0 | 0 |
| full | map-invert-apex | max | invert | 8 | 8 | 0 | 0 | 0 |
| full | map-invert-apex | max | window | 123 | 0 | 0 | 118 | 5 |
| full | map-invert-apex | max | gamma | 17 | 4 | 0 | 11 | 2 |
| full | map-invert-apex | composite | before map | 9 | 9 | 0 | 0 | 0 |
| full | map-invert-apex | composite | identity | 9 | 9 | 0 | 0 | 0 |
| full | map-invert-apex | composite | invert | 13 | 13 | 0 | 0 | 0 |
| full | map-invert-apex | composite | window | 128 | 3 | 125 | 0 | 0 |
| full | map-invert-apex | composite | gamma | 7 | 4 | 3 | 0 | 0 |
| full | map-invert-apex | min | before map | 3 | 3 | 0 | 0 | 0 |
| full | map-invert-apex | min | identity | 3 | 3 | 0 | 0 | 0 |
| full | map-invert-apex | min | invert | 3 | 3 | 0 | 0 | 0 |
| full | map-invert-apex | min | window | 2 | 0 | 0 | 2 | 0 |
| full | map-a | max | before map | 6 | 6 | 0 | 0 | 0 |
| full | map-a | max | identity | 6 | 6 | 0 | 0 | 0 |
| full | map-a | max | invert | 6 | 6 | 0 | 0 | 0 |
| full | map-a | max | window | 25 | 0 | 0 | 24 | 1 |
| full | map-a | max | gamma | 14 | 6 | 0 | 8 | 0 |
| full | map-a | composite | invert | 3 | 3 | 0 | 0 | 0 |
| full | map-a | composite | window | 76 | 0 | 75 | 1 | 0 |
| full | map-a | composite | gamma | 8 | 0 | 7 | 1 | 0 |
| full | map-b | max | before map | 8 | 8 | 0 | 0 | 0 |
| full | map-b | max | identity | 8 | 8 | 0 | 0 | 0 |
| full | map-b | max | invert | 8 | 8 | 0 | 0 | 0 |
| full | map-b | max | window | 100 | 0 | 0 | 100 | 0 |
| full | map-b | max | gamma | 14 | 6 | 0 | 8 | 0 |
| full | map-b | composite | before map | 2 | 2 | 0 | 0 | 0 |
| full | map-b | composite | identity | 2 | 2 | 0 | 0 | 0 |
| full | map-b | composite | invert | 5 | 5 | 0 | 0 | 0 |
| full | map-b | composite | window | 84 | 0 | 79 | 5 | 0 |
| full | map-b | composite | gamma | 3 | 0 | 2 | 1 | 0 |
| full | map-b | min | before map | 6 | 6 | 0 | 0 | 0 |
| full | map-b | min | identity | 6 | 6 | 0 | 0 | 0 |
| full | map-b | min | invert | 6 | 6 | 0 | 0 | 0 |
| full | map-b | min | window | 38 | 0 | 0 | 38 | 0 |
| full | map-b | min | gamma | 7 | 6 | 0 | 1 | 0 |
| full | map-change | max | before map | 11 | 11 | 0 | 0 | 0 |
| full | map-change | max | identity | 11 | 11 | 0 | 0 | 0 |
| full | map-change | max | invert | 11 | 11 | 0 | 0 | 0 |
| full | map-change | max | window | 89 | 0 | 0 | 89 | 0 |
| full | map-change | max | gamma | 19 | 6 | 0 | 13 | 0 |
| full | map-change | composite | before map | 6 | 6 | 0 | 0 | 0 |
| full | map-change | composite | identity | 6 | 6 | 0 | 0 | 0 |
| full | map-change | composite | invert | 6 | 6 | 0 | 0 | 0 |
| full | map-change | composite | window | 85 | 0 | 79 | 4 | 2 |
| full | map-change | composite | gamma | 9 | 4 | 3 | 1 | 1 |
| full | map-change | min | before map | 6 | 6 | 0 | 0 | 0 |
| full | map-change | min | identity | 6 | 6 | 0 | 0 | 0 |
| full | map-change | min | invert | 6 | 6 | 0 | 0 | 0 |
| full | map-change | min | window | 28 | 0 | 0 | 28 | 0 |
| full | map-change | min | gamma | 7 | 6 | 0 | 1 | 0 |
| full | early-stop | composite | before map | 98 | 43 | 55 | 0 | 0 |
| full | early-stop | composite | identity | 98 | 43 | 55 | 0 | 0 |
| full | early-stop | composite | invert | 98 | 43 | 55 | 0 | 0 |
| full | early-stop | composite | window | 128 | 0 | 127 | 1 | 0 |
| full | early-stop | composite | gamma | 36 | 18 | 18 | 0 | 0 |
| full | link-bad-crc | max | before map | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-crc | max | identity | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-crc | max | invert | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-crc | max | window | 25 | 0 | 0 | 24 | 1 |
| full | link-bad-crc | max | gamma | 14 | 6 | 0 | 8 | 0 |
| full | link-bad-crc | composite | invert | 3 | 3 | 0 | 0 | 0 |
| full | link-bad-crc | composite | window | 76 | 0 | 75 | 1 | 0 |
| full | link-bad-crc | composite | gamma | 8 | 0 | 7 | 1 | 0 |
| full | link-missing-beam | max | before map | 2 | 2 | 0 | 0 | 0 |
| full | link-missing-beam | max | identity | 2 | 2 | 0 | 0 | 0 |
| full | link-missing-beam | max | invert | 2 | 2 | 0 | 0 | 0 |
| full | link-missing-beam | max | gamma | 2 | 2 | 0 | 0 | 0 |
| full | link-missing-beam | mean | before map | 2 | 2 | 0 | 0 | 0 |
| full | link-missing-beam | mean | identity | 2 | 2 | 0 | 0 | 0 |
| full | link-missing-beam | mean | invert | 2 | 2 | 0 | 0 | 0 |
| full | link-missing-beam | mean | gamma | 2 | 2 | 0 | 0 | 0 |
| full | link-missing-beam | composite | invert | 7 | 7 | 0 | 0 | 0 |
| full | link-missing-beam | composite | window | 18 | 0 | 16 | 2 | 0 |
| full | link-reordered-beam | max | before map | 6 | 6 | 0 | 0 | 0 |
| full | link-reordered-beam | max | identity | 6 | 6 | 0 | 0 | 0 |
| full | link-reordered-beam | max | invert | 6 | 6 | 0 | 0 | 0 |
| full | link-reordered-beam | max | window | 9 | 0 | 0 | 9 | 0 |
| full | link-reordered-beam | max | gamma | 8 | 6 | 0 | 2 | 0 |
| full | link-reordered-beam | mean | before map | 6 | 6 | 0 | 0 | 0 |
| full | link-reordered-beam | mean | identity | 6 | 6 | 0 | 0 | 0 |
| full | link-reordered-beam | mean | invert | 6 | 6 | 0 | 0 | 0 |
| full | link-reordered-beam | mean | window | 1 | 0 | 0 | 1 | 0 |
| full | link-reordered-beam | mean | gamma | 6 | 6 | 0 | 0 | 0 |
| full | link-reordered-beam | composite | invert | 3 | 3 | 0 | 0 | 0 |
| full | link-reordered-beam | composite | window | 8 | 0 | 8 | 0 | 0 |
| full | link-wrong-number | max | before map | 6 | 6 | 0 | 0 | 0 |
| full | link-wrong-number | max | identity | 6 | 6 | 0 | 0 | 0 |
| full | link-wrong-number | max | invert | 6 | 6 | 0 | 0 | 0 |
| full | link-wrong-number | max | window | 25 | 0 | 0 | 24 | 1 |
| full | link-wrong-number | max | gamma | 14 | 6 | 0 | 8 | 0 |
| full | link-wrong-number | composite | invert | 3 | 3 | 0 | 0 | 0 |
| full | link-wrong-number | composite | window | 76 | 0 | 75 | 1 | 0 |
| full | link-wrong-number | composite | gamma | 8 | 0 | 7 | 1 | 0 |
| full | link-truncated | max | before map | 2 | 2 | 0 | 0 | 0 |
| full | link-truncated | max | identity | 2 | 2 | 0 | 0 | 0 |
| full | link-truncated | max | invert | 2 | 2 | 0 | 0 | 0 |
| full | link-truncated | max | gamma | 2 | 2 | 0 | 0 | 0 |
| full | link-truncated | mean | before map | 2 | 2 | 0 | 0 | 0 |
| full | link-truncated | mean | identity | 2 | 2 | 0 | 0 | 0 |
| full | link-truncated | mean | invert | 2 | 2 | 0 | 0 | 0 |
| full | link-truncated | mean | gamma | 2 | 2 | 0 | 0 | 0 |
| full | link-truncated | composite | invert | 7 | 7 | 0 | 0 | 0 |
| full | link-truncated | composite | window | 18 | 0 | 16 | 2 | 0 |
| full | link-bad-last | max | before map | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-last | max | identity | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-last | max | invert | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-last | max | window | 9 | 0 | 0 | 9 | 0 |
| full | link-bad-last | max | gamma | 8 | 6 | 0 | 2 | 0 |
| full | link-bad-last | mean | before map | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-last | mean | identity | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-last | mean | invert | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-last | mean | window | 1 | 0 | 0 | 1 | 0 |
| full | link-bad-last | mean | gamma | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-last | composite | invert | 3 | 3 | 0 | 0 | 0 |
| full | link-bad-last | composite | window | 8 | 0 | 8 | 0 | 0 |

Under the maps the causes add up to validity 1360, lookup 1905, index 3405 and position 222 pixels.

## Summary by map

| Configuration | Map | Rows passed | Lowest share | Where | Rows passed, round-first twin | Lowest share, round-first twin |
|---|---|---|---|---|---|---|
| ci | before map | 71 of 71 | 99.61 % | wires-c max | 71 of 71 | 99.61 % |
| ci | identity | 71 of 71 | 99.61 % | wires-c max | 71 of 71 | 99.61 % |
| ci | invert | 71 of 71 | 99.61 % | wires-c max | 71 of 71 | 99.61 % |
| ci | window | 71 of 71 | 99.22 % | wires-b max | 47 of 71 | 91.41 % |
| ci | gamma | 71 of 71 | 99.61 % | wires-b max | 69 of 71 | 98.44 % |
| full | before map | 71 of 71 | 99.98 % | early-stop composite | 71 of 71 | 99.98 % |
| full | identity | 71 of 71 | 99.98 % | early-stop composite | 71 of 71 | 99.98 % |
| full | invert | 71 of 71 | 99.98 % | early-stop composite | 71 of 71 | 99.98 % |
| full | window | 71 of 71 | 99.56 % | wires-b max | 52 of 71 | 98.32 % |
| full | gamma | 71 of 71 | 99.77 % | wires-b max | 71 of 71 | 99.43 % |

Result: 142 passed, 0 missed.

## Steps

The bar did not change for release 1.2. Each change below was measured with this gate before its
RTL was written. The shares are the lowest over the case and mode rows of each configuration, and
a row passes when every map reaches 99 %.

| Model | ci rows passed | ci window | ci gamma | full rows passed | full window | full gamma |
|---|---|---|---|---|---|---|
| release 1.1 (twin rounds before the map, u and v floored to 1/256) | 34 of 71 | 89.45 % | 98.05 % | 45 of 71 | 97.44 % | 99.21 % |
| twin rounds once at the pixel | 61 of 71 | 97.66 % | 98.83 % | 70 of 71 | 98.88 % | 99.53 % |
| and u, v rounded to 1/256 | 71 of 71 | 99.22 % | 99.61 % | 71 of 71 | 99.78 % | 99.89 % |
| and u, v to 1/512 in the v and u lerps (design) | 71 of 71 | 99.22 % | 99.61 % | 71 of 71 | 99.56 % | 99.77 % |

The first three rows are the records of e06d165 and 1139ad2 and the earlier record of release 1.1.
With the twin rounding once, most misses under the window map are of the index cause: the
model's unrounded result would pass, and the 8-bit index that it hands to the map does not. The
remaining misses sit on wire edges, where the position of a sample, floored to 1/256 of a beam,
is worth up to 0.8 level before the map's slope of two.

Rounding u and v halves that position error and closes the gate, but its carry enters at the
low end of the centre adders, whose constant leaves the low seven bits out of the carry chain.
Each adder grows from 15 to 23 bits, 64 CCU2C over eight engines, and the size bar measured +120
LUT4 for the engines (working tree on 631cac2), beyond the 36 LUT4 that the gross reading had
left. The design keeps u and v floored and passes product bit 13, the next bit down, to the
interpolator as the ninth bit of the v and u weights. The position error in those lerps is then
below 1/512 of a beam as with rounding, the carry chains are unchanged, and the cost is 29
flip-flops per engine.

An interpolated map read was measured with `--fraction F`, the result carrying F fraction bits to
the writer, which forms map[v] + f (map[v + 1] - map[v]) with one rounding. The smallest F that
passes every case, mode and map is 0, so the interpolated read and the shifted map copies are not
built.

| Coordinates | F | ci rows passed | ci window | ci gamma | full rows passed | full window | full gamma |
|---|---|---|---|---|---|---|---|
| 1/512 (design) | 0 | 71 of 71 | 99.22 % | 99.61 % | 71 of 71 | 99.56 % | 99.77 % |
| 1/512 (design) | 1 | 70 of 71 | 98.83 % | 99.61 % | | | |
| 1/512 (design) | 2 | 71 of 71 | 99.87 % | 99.61 % | 71 of 71 | 99.93 % | 99.94 % |
| 1/256 rounded | 1 | 71 of 71 | 99.22 % | 100.00 % | 71 of 71 | 99.80 % | 99.90 % |
| 1/256 rounded | 2 to 4 | 71 of 71 | 99.87 % | 100.00 % | 71 of 71 | 99.97 % | 99.97 % |
| 1/256 floored | 1 | 61 of 71 | 96.88 % | 98.83 % | | | |
| 1/256 floored | 2 to 4 | 69 of 71 | 98.83 % | 98.83 % | 71 of 71 (F = 2) | 99.32 % | 99.65 % |

The interpolated read alone does not pass at ci size, and one fraction bit with the 1/512
coordinates loses a row (wires-c max, window 98.83 %), so the figures do not improve steadily
with F. The ci margin of the design is two pixels of 256 on wires-b max under the window map.

The gate was seen to fail on a bad model: `slabgen gate --config ci --coordinates floor` closes
with `61 passed, 10 failed` and exit status 1.

The largest difference is the one before the map. Every pixel more than one level from the twin is counted under one cause. Validity means that a sample along the ray is valid in the model and not in the twin, or the reverse, which happens at the edge of the volume and at the z test. Lookup means that a composite sample reads the opacity entry next to the twin's, because the two sample values lie on either side of an integer. Index means that the pixel comes within one level once the model's own result, before it is rounded to the map index, is read through the map as the twin reads it, so the miss lies in the index that the model hands to the map. Position covers the rest, where the model's samples themselves differ from the twin's, mostly where the limited precision of a sample position meets a steep intensity edge.

The gate compares the model with its twin only. Agreement of the RTL with the model is checked by the testbenches against expect.hex and is not part of this record.
