# Model gate

The gate renders every case of the listed configurations with the fixed-point model and with its double-precision twin, from the same register values, and counts per case and mode the output pixels where the two differ by at most one gray level. Each case and mode is counted once before the gray map and once under each listed map, which then replaces the case's own maps on every plane. The twin carries its unrounded result to the map, reads the 256 entries as a function linear between entries v and v + 1 and rounds once, at the pixel. A case and mode passes when every map reaches 99 % or more against that twin.

Run on e06d165286c2865efda56e4975745d62858ed07c with `slabgen gate --config ci --config full`.

Each map cell gives the share against the twin that rounds once and, in parentheses, the share against the twin of release 1.1, which rounds its result to 8 bits and then looks the map up.

## Configuration ci

| Case | Mode | Pixels | Before map | identity | invert | window | gamma | Largest difference | Result |
|---|---|---|---|---|---|---|---|---|---|
| wires-a | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.22 % (95.31 %) | 99.61 % (98.83 %) | 1 | pass |
| wires-a | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 98.83 % (96.48 %) | 100.00 % (100.00 %) | 1 | miss |
| wires-a | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (96.09 %) | 100.00 % (100.00 %) | 1 | pass |
| wires-b | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 98.44 % (89.45 %) | 99.61 % (98.44 %) | 1 | miss |
| wires-b | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 98.83 % (95.31 %) | 100.00 % (100.00 %) | 1 | miss |
| wires-b | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 97.66 % (92.97 %) | 100.00 % (99.22 %) | 1 | miss |
| wires-c | max | 256 | 99.22 % | 99.22 % (99.22 %) | 99.22 % (99.22 %) | 98.05 % (91.41 %) | 98.83 % (98.05 %) | 2 | miss |
| wires-c | mean | 256 | 99.61 % | 99.61 % (99.61 %) | 99.61 % (99.61 %) | 97.66 % (93.75 %) | 99.61 % (99.22 %) | 4 | miss |
| wires-c | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.22 % (97.27 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-a | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.83 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-a | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-a | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (98.05 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-b | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-b | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-b | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.83 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-c | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.05 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-c | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-c | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-a | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.83 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-a | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.05 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-a | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-b | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-b | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-b | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-c | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-c | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-c | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| wires-min-a | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (98.57 %) | 100.00 % (100.00 %) | 1 | pass |
| wires-min-b | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 98.57 % (95.83 %) | 100.00 % (99.87 %) | 1 | miss |
| wires-min-c | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 98.96 % (96.88 %) | 100.00 % (100.00 %) | 1 | miss |
| spheres-min-a | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.74 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-min-b | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.87 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-min-c | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-min-a | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.87 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-min-b | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-min-c | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.09 %) | 100.00 % (100.00 %) | 1 | pass |
| behind-probe | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (94.92 %) | 100.00 % (98.83 %) | 1 | pass |
| behind-probe | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 98.83 % (94.92 %) | 100.00 % (99.61 %) | 1 | miss |
| behind-probe | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 98.05 % (93.75 %) | 99.61 % (99.61 %) | 1 | miss |
| behind-probe-min | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.48 % (97.79 %) | 100.00 % (99.87 %) | 1 | pass |
| map-invert-apex | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (94.92 %) | 100.00 % (98.83 %) | 1 | pass |
| map-invert-apex | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (93.36 %) | 100.00 % (100.00 %) | 1 | pass |
| map-invert-apex | min | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (97.27 %) | 100.00 % (100.00 %) | 1 | pass |
| map-a | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.83 %) | 100.00 % (100.00 %) | 1 | pass |
| map-a | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| map-a | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (98.05 %) | 100.00 % (100.00 %) | 1 | pass |
| map-b | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.83 %) | 100.00 % (100.00 %) | 1 | pass |
| map-b | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| map-b | min | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| map-change | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.83 %) | 100.00 % (100.00 %) | 1 | pass |
| map-change | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| map-change | min | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| early-stop | composite | 768 | 99.74 % | 99.74 % (99.74 %) | 99.74 % (99.74 %) | 99.74 % (99.09 %) | 100.00 % (100.00 %) | 6 | pass |
| link-bad-crc | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.83 %) | 100.00 % (100.00 %) | 1 | pass |
| link-bad-crc | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| link-bad-crc | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (98.05 %) | 100.00 % (100.00 %) | 1 | pass |
| link-missing-beam | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| link-missing-beam | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| link-missing-beam | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.83 %) | 100.00 % (100.00 %) | 1 | pass |
| link-reordered-beam | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.05 %) | 100.00 % (100.00 %) | 1 | pass |
| link-reordered-beam | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| link-reordered-beam | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| link-wrong-number | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.83 %) | 100.00 % (100.00 %) | 1 | pass |
| link-wrong-number | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| link-wrong-number | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (98.05 %) | 100.00 % (100.00 %) | 1 | pass |
| link-truncated | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| link-truncated | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| link-truncated | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.83 %) | 100.00 % (100.00 %) | 1 | pass |
| link-bad-last | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.05 %) | 100.00 % (100.00 %) | 1 | pass |
| link-bad-last | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| link-bad-last | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |

## Configuration full

| Case | Mode | Pixels | Before map | identity | invert | window | gamma | Largest difference | Result |
|---|---|---|---|---|---|---|---|---|---|
| wires-a | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.64 % (98.96 %) | 99.97 % (99.95 %) | 19 | pass |
| wires-a | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.95 % (99.83 %) | 99.99 % (99.99 %) | 19 | pass |
| wires-a | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.67 % (99.28 %) | 100.00 % (100.00 %) | 2 | pass |
| wires-b | max | 147456 | 99.97 % | 99.97 % (99.97 %) | 99.97 % (99.97 %) | 98.88 % (97.51 %) | 99.53 % (99.21 %) | 45 | miss |
| wires-b | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.78 % (99.10 %) | 100.00 % (99.99 %) | 20 | pass |
| wires-b | composite | 147456 | 99.98 % | 99.98 % (99.98 %) | 99.98 % (99.98 %) | 99.53 % (98.89 %) | 99.95 % (99.93 %) | 13 | pass |
| wires-c | max | 147456 | 99.98 % | 99.98 % (99.98 %) | 99.98 % (99.98 %) | 99.03 % (97.72 %) | 99.83 % (99.75 %) | 19 | pass |
| wires-c | mean | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.94 % (99.57 %) | 99.99 % (99.99 %) | 26 | pass |
| wires-c | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.85 % (99.67 %) | 99.99 % (99.98 %) | 2 | pass |
| spheres-a | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.94 % (99.28 %) | 99.99 % (99.92 %) | 32 | pass |
| spheres-a | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (99.99 %) | 1 | pass |
| spheres-a | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.87 % (98.84 %) | 99.99 % (99.82 %) | 2 | pass |
| spheres-b | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.71 %) | 100.00 % (100.00 %) | 29 | pass |
| spheres-b | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.17 %) | 100.00 % (99.96 %) | 32 | pass |
| spheres-b | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.96 % (99.35 %) | 100.00 % (99.97 %) | 1 | pass |
| spheres-c | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.95 % (99.06 %) | 99.99 % (99.91 %) | 32 | pass |
| spheres-c | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.23 %) | 100.00 % (99.96 %) | 30 | pass |
| spheres-c | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.96 % (99.07 %) | 100.00 % (99.88 %) | 1 | pass |
| shell-a | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.56 % (97.44 %) | 99.94 % (99.64 %) | 3 | pass |
| shell-a | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.79 % (98.10 %) | 99.99 % (99.83 %) | 46 | pass |
| shell-a | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 99.99 % (99.99 %) | 99.78 % (98.28 %) | 99.99 % (99.83 %) | 2 | pass |
| shell-b | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.71 % (98.02 %) | 99.97 % (99.73 %) | 47 | pass |
| shell-b | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.81 % (98.13 %) | 99.99 % (99.85 %) | 48 | pass |
| shell-b | composite | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.81 % (98.25 %) | 99.99 % (99.85 %) | 2 | pass |
| shell-c | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.79 % (98.39 %) | 99.98 % (99.81 %) | 47 | pass |
| shell-c | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.86 % (98.53 %) | 99.98 % (99.86 %) | 46 | pass |
| shell-c | composite | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.69 % (98.11 %) | 99.99 % (99.82 %) | 2 | pass |
| wires-min-a | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.97 % (99.91 %) | 100.00 % (99.99 %) | 18 | pass |
| wires-min-b | min | 442368 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.96 % (99.85 %) | 100.00 % (100.00 %) | 45 | pass |
| wires-min-c | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.91 %) | 100.00 % (100.00 %) | 26 | pass |
| spheres-min-a | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.57 %) | 100.00 % (99.96 %) | 33 | pass |
| spheres-min-b | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.97 % (99.65 %) | 100.00 % (99.99 %) | 32 | pass |
| spheres-min-c | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.39 %) | 100.00 % (99.97 %) | 32 | pass |
| shell-min-a | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.77 % (98.25 %) | 99.99 % (99.89 %) | 48 | pass |
| shell-min-b | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.78 % (98.34 %) | 99.99 % (99.90 %) | 48 | pass |
| shell-min-c | min | 442368 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.83 % (98.47 %) | 99.99 % (99.88 %) | 47 | pass |
| behind-probe | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.72 % (99.14 %) | 99.98 % (99.95 %) | 20 | pass |
| behind-probe | mean | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.95 % (99.72 %) | 100.00 % (99.99 %) | 113 | pass |
| behind-probe | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 99.99 % (99.99 %) | 99.91 % (99.63 %) | 100.00 % (100.00 %) | 2 | pass |
| behind-probe-min | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.94 %) | 100.00 % (100.00 %) | 113 | pass |
| map-invert-apex | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.72 % (99.14 %) | 99.98 % (99.95 %) | 20 | pass |
| map-invert-apex | composite | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.79 % (99.38 %) | 99.99 % (99.99 %) | 18 | pass |
| map-invert-apex | min | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.97 %) | 100.00 % (100.00 %) | 18 | pass |
| map-a | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.94 % (99.28 %) | 99.99 % (99.92 %) | 32 | pass |
| map-a | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (99.99 %) | 1 | pass |
| map-a | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.87 % (98.84 %) | 99.99 % (99.82 %) | 2 | pass |
| map-b | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.69 % (98.00 %) | 99.96 % (99.73 %) | 48 | pass |
| map-b | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.73 % (98.14 %) | 99.99 % (99.82 %) | 2 | pass |
| map-b | min | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.74 % (98.18 %) | 99.99 % (99.89 %) | 48 | pass |
| map-change | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.68 % (97.79 %) | 99.97 % (99.70 %) | 47 | pass |
| map-change | composite | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.78 % (98.49 %) | 99.98 % (99.86 %) | 22 | pass |
| map-change | min | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.87 % (98.53 %) | 99.99 % (99.86 %) | 43 | pass |
| early-stop | composite | 442368 | 99.97 % | 99.97 % (99.97 %) | 99.97 % (99.97 %) | 99.92 % (99.35 %) | 99.99 % (99.93 %) | 29 | pass |
| link-bad-crc | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.94 % (99.28 %) | 99.99 % (99.92 %) | 32 | pass |
| link-bad-crc | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (99.99 %) | 1 | pass |
| link-bad-crc | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.87 % (98.84 %) | 99.99 % (99.82 %) | 2 | pass |
| link-missing-beam | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.71 %) | 100.00 % (100.00 %) | 29 | pass |
| link-missing-beam | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.17 %) | 100.00 % (99.96 %) | 32 | pass |
| link-missing-beam | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.96 % (99.35 %) | 100.00 % (99.97 %) | 1 | pass |
| link-reordered-beam | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.95 % (99.06 %) | 99.99 % (99.91 %) | 32 | pass |
| link-reordered-beam | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.23 %) | 100.00 % (99.96 %) | 30 | pass |
| link-reordered-beam | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.96 % (99.07 %) | 100.00 % (99.88 %) | 1 | pass |
| link-wrong-number | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.94 % (99.28 %) | 99.99 % (99.92 %) | 32 | pass |
| link-wrong-number | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (99.99 %) | 1 | pass |
| link-wrong-number | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.87 % (98.84 %) | 99.99 % (99.82 %) | 2 | pass |
| link-truncated | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.71 %) | 100.00 % (100.00 %) | 29 | pass |
| link-truncated | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.17 %) | 100.00 % (99.96 %) | 32 | pass |
| link-truncated | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.96 % (99.35 %) | 100.00 % (99.97 %) | 1 | pass |
| link-bad-last | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.95 % (99.06 %) | 99.99 % (99.91 %) | 32 | pass |
| link-bad-last | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.23 %) | 100.00 % (99.96 %) | 30 | pass |
| link-bad-last | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.96 % (99.07 %) | 100.00 % (99.88 %) | 1 | pass |

## Causes

Pixels more than one level from the twin, by cause, for every case, mode and map with any.

| Configuration | Case | Mode | Map | Pixels off | Validity | Lookup | Index | Position |
|---|---|---|---|---|---|---|---|---|
| ci | wires-a | max | window | 2 | 0 | 0 | 2 | 0 |
| ci | wires-a | max | gamma | 1 | 0 | 0 | 1 | 0 |
| ci | wires-a | mean | window | 3 | 0 | 0 | 2 | 1 |
| ci | wires-a | composite | window | 1 | 0 | 1 | 0 | 0 |
| ci | wires-b | max | window | 4 | 0 | 0 | 3 | 1 |
| ci | wires-b | max | gamma | 1 | 0 | 0 | 1 | 0 |
| ci | wires-b | mean | window | 3 | 0 | 0 | 2 | 1 |
| ci | wires-b | composite | window | 6 | 0 | 6 | 0 | 0 |
| ci | wires-c | max | before map | 2 | 0 | 0 | 0 | 2 |
| ci | wires-c | max | identity | 2 | 0 | 0 | 0 | 2 |
| ci | wires-c | max | invert | 2 | 0 | 0 | 0 | 2 |
| ci | wires-c | max | window | 5 | 0 | 0 | 5 | 0 |
| ci | wires-c | max | gamma | 3 | 0 | 0 | 1 | 2 |
| ci | wires-c | mean | before map | 1 | 1 | 0 | 0 | 0 |
| ci | wires-c | mean | identity | 1 | 1 | 0 | 0 | 0 |
| ci | wires-c | mean | invert | 1 | 1 | 0 | 0 | 0 |
| ci | wires-c | mean | window | 6 | 0 | 0 | 5 | 1 |
| ci | wires-c | mean | gamma | 1 | 1 | 0 | 0 | 0 |
| ci | wires-c | composite | window | 2 | 0 | 2 | 0 | 0 |
| ci | spheres-a | composite | window | 1 | 0 | 1 | 0 | 0 |
| ci | spheres-b | max | window | 1 | 0 | 0 | 1 | 0 |
| ci | spheres-c | composite | window | 1 | 0 | 1 | 0 | 0 |
| ci | wires-min-a | min | window | 3 | 0 | 0 | 3 | 0 |
| ci | wires-min-b | min | window | 11 | 0 | 0 | 7 | 4 |
| ci | wires-min-c | min | window | 8 | 0 | 0 | 8 | 0 |
| ci | behind-probe | mean | window | 3 | 0 | 0 | 3 | 0 |
| ci | behind-probe | composite | window | 5 | 0 | 5 | 0 | 0 |
| ci | behind-probe | composite | gamma | 1 | 0 | 1 | 0 | 0 |
| ci | behind-probe-min | min | window | 4 | 0 | 0 | 2 | 2 |
| ci | map-invert-apex | composite | window | 1 | 0 | 1 | 0 | 0 |
| ci | map-invert-apex | min | window | 1 | 0 | 0 | 1 | 0 |
| ci | map-a | composite | window | 1 | 0 | 1 | 0 | 0 |
| ci | early-stop | composite | before map | 2 | 1 | 1 | 0 | 0 |
| ci | early-stop | composite | identity | 2 | 1 | 1 | 0 | 0 |
| ci | early-stop | composite | invert | 2 | 1 | 1 | 0 | 0 |
| ci | early-stop | composite | window | 2 | 0 | 2 | 0 | 0 |
| ci | link-bad-crc | composite | window | 1 | 0 | 1 | 0 | 0 |
| ci | link-missing-beam | max | window | 1 | 0 | 0 | 1 | 0 |
| ci | link-reordered-beam | composite | window | 1 | 0 | 1 | 0 | 0 |
| ci | link-wrong-number | composite | window | 1 | 0 | 1 | 0 | 0 |
| ci | link-truncated | max | window | 1 | 0 | 0 | 1 | 0 |
| ci | link-bad-last | composite | window | 1 | 0 | 1 | 0 | 0 |
| full | wires-a | max | before map | 11 | 6 | 0 | 0 | 5 |
| full | wires-a | max | identity | 11 | 6 | 0 | 0 | 5 |
| full | wires-a | max | invert | 11 | 6 | 0 | 0 | 5 |
| full | wires-a | max | window | 527 | 0 | 0 | 360 | 167 |
| full | wires-a | max | gamma | 49 | 0 | 0 | 23 | 26 |
| full | wires-a | mean | before map | 7 | 6 | 0 | 0 | 1 |
| full | wires-a | mean | identity | 7 | 6 | 0 | 0 | 1 |
| full | wires-a | mean | invert | 7 | 6 | 0 | 0 | 1 |
| full | wires-a | mean | window | 80 | 0 | 0 | 49 | 31 |
| full | wires-a | mean | gamma | 13 | 0 | 0 | 6 | 7 |
| full | wires-a | composite | before map | 3 | 0 | 3 | 0 | 0 |
| full | wires-a | composite | identity | 3 | 0 | 3 | 0 | 0 |
| full | wires-a | composite | invert | 3 | 0 | 3 | 0 | 0 |
| full | wires-a | composite | window | 490 | 2 | 486 | 2 | 0 |
| full | wires-a | composite | gamma | 3 | 0 | 3 | 0 | 0 |
| full | wires-b | max | before map | 51 | 19 | 0 | 0 | 32 |
| full | wires-b | max | identity | 51 | 19 | 0 | 0 | 32 |
| full | wires-b | max | invert | 51 | 19 | 0 | 1 | 31 |
| full | wires-b | max | window | 1650 | 8 | 0 | 1063 | 579 |
| full | wires-b | max | gamma | 695 | 12 | 0 | 280 | 403 |
| full | wires-b | mean | before map | 4 | 4 | 0 | 0 | 0 |
| full | wires-b | mean | identity | 4 | 4 | 0 | 0 | 0 |
| full | wires-b | mean | invert | 4 | 4 | 0 | 0 | 0 |
| full | wires-b | mean | window | 329 | 0 | 0 | 305 | 24 |
| full | wires-b | mean | gamma | 5 | 2 | 0 | 3 | 0 |
| full | wires-b | composite | before map | 24 | 2 | 22 | 0 | 0 |
| full | wires-b | composite | identity | 24 | 2 | 22 | 0 | 0 |
| full | wires-b | composite | invert | 30 | 8 | 22 | 0 | 0 |
| full | wires-b | composite | window | 698 | 0 | 697 | 1 | 0 |
| full | wires-b | composite | gamma | 72 | 1 | 71 | 0 | 0 |
| full | wires-c | max | before map | 32 | 5 | 0 | 0 | 27 |
| full | wires-c | max | identity | 32 | 5 | 0 | 0 | 27 |
| full | wires-c | max | invert | 32 | 5 | 0 | 1 | 26 |
| full | wires-c | max | window | 1434 | 0 | 0 | 854 | 580 |
| full | wires-c | max | gamma | 246 | 0 | 0 | 97 | 149 |
| full | wires-c | mean | before map | 19 | 19 | 0 | 0 | 0 |
| full | wires-c | mean | identity | 19 | 19 | 0 | 0 | 0 |
| full | wires-c | mean | invert | 19 | 19 | 0 | 0 | 0 |
| full | wires-c | mean | window | 91 | 11 | 0 | 79 | 1 |
| full | wires-c | mean | gamma | 14 | 12 | 0 | 2 | 0 |
| full | wires-c | composite | before map | 4 | 0 | 4 | 0 | 0 |
| full | wires-c | composite | identity | 4 | 0 | 4 | 0 | 0 |
| full | wires-c | composite | invert | 6 | 2 | 4 | 0 | 0 |
| full | wires-c | composite | window | 220 | 0 | 220 | 0 | 0 |
| full | wires-c | composite | gamma | 9 | 0 | 9 | 0 | 0 |
| full | spheres-a | max | before map | 6 | 6 | 0 | 0 | 0 |
| full | spheres-a | max | identity | 6 | 6 | 0 | 0 | 0 |
| full | spheres-a | max | invert | 6 | 6 | 0 | 0 | 0 |
| full | spheres-a | max | window | 94 | 0 | 0 | 82 | 12 |
| full | spheres-a | max | gamma | 17 | 6 | 0 | 7 | 4 |
| full | spheres-a | composite | before map | 1 | 0 | 1 | 0 | 0 |
| full | spheres-a | composite | identity | 1 | 0 | 1 | 0 | 0 |
| full | spheres-a | composite | invert | 4 | 3 | 1 | 0 | 0 |
| full | spheres-a | composite | window | 197 | 0 | 194 | 3 | 0 |
| full | spheres-a | composite | gamma | 20 | 0 | 18 | 2 | 0 |
| full | spheres-b | max | before map | 2 | 2 | 0 | 0 | 0 |
| full | spheres-b | max | identity | 2 | 2 | 0 | 0 | 0 |
| full | spheres-b | max | invert | 2 | 2 | 0 | 0 | 0 |
| full | spheres-b | max | window | 8 | 0 | 0 | 8 | 0 |
| full | spheres-b | max | gamma | 2 | 2 | 0 | 0 | 0 |
| full | spheres-b | mean | before map | 2 | 2 | 0 | 0 | 0 |
| full | spheres-b | mean | identity | 2 | 2 | 0 | 0 | 0 |
| full | spheres-b | mean | invert | 2 | 2 | 0 | 0 | 0 |
| full | spheres-b | mean | window | 22 | 0 | 0 | 22 | 0 |
| full | spheres-b | mean | gamma | 3 | 2 | 0 | 1 | 0 |
| full | spheres-b | composite | invert | 7 | 7 | 0 | 0 | 0 |
| full | spheres-b | composite | window | 52 | 0 | 51 | 1 | 0 |
| full | spheres-c | max | before map | 6 | 6 | 0 | 0 | 0 |
| full | spheres-c | max | identity | 6 | 6 | 0 | 0 | 0 |
| full | spheres-c | max | invert | 6 | 6 | 0 | 0 | 0 |
| full | spheres-c | max | window | 68 | 0 | 0 | 66 | 2 |
| full | spheres-c | max | gamma | 9 | 6 | 0 | 2 | 1 |
| full | spheres-c | mean | before map | 6 | 6 | 0 | 0 | 0 |
| full | spheres-c | mean | identity | 6 | 6 | 0 | 0 | 0 |
| full | spheres-c | mean | invert | 6 | 6 | 0 | 0 | 0 |
| full | spheres-c | mean | window | 23 | 0 | 0 | 23 | 0 |
| full | spheres-c | mean | gamma | 6 | 6 | 0 | 0 | 0 |
| full | spheres-c | composite | invert | 3 | 3 | 0 | 0 | 0 |
| full | spheres-c | composite | window | 54 | 0 | 54 | 0 | 0 |
| full | shell-a | max | before map | 21 | 21 | 0 | 0 | 0 |
| full | shell-a | max | identity | 21 | 21 | 0 | 0 | 0 |
| full | shell-a | max | invert | 21 | 21 | 0 | 0 | 0 |
| full | shell-a | max | window | 651 | 0 | 0 | 610 | 41 |
| full | shell-a | max | gamma | 83 | 0 | 0 | 78 | 5 |
| full | shell-a | mean | before map | 5 | 5 | 0 | 0 | 0 |
| full | shell-a | mean | identity | 5 | 5 | 0 | 0 | 0 |
| full | shell-a | mean | invert | 5 | 5 | 0 | 0 | 0 |
| full | shell-a | mean | window | 311 | 0 | 0 | 306 | 5 |
| full | shell-a | mean | gamma | 18 | 5 | 0 | 13 | 0 |
| full | shell-a | composite | before map | 7 | 7 | 0 | 0 | 0 |
| full | shell-a | composite | identity | 7 | 7 | 0 | 0 | 0 |
| full | shell-a | composite | invert | 9 | 9 | 0 | 0 | 0 |
| full | shell-a | composite | window | 327 | 0 | 323 | 4 | 0 |
| full | shell-a | composite | gamma | 16 | 0 | 15 | 1 | 0 |
| full | shell-b | max | before map | 5 | 5 | 0 | 0 | 0 |
| full | shell-b | max | identity | 5 | 5 | 0 | 0 | 0 |
| full | shell-b | max | invert | 5 | 5 | 0 | 0 | 0 |
| full | shell-b | max | window | 427 | 0 | 0 | 397 | 30 |
| full | shell-b | max | gamma | 42 | 3 | 0 | 35 | 4 |
| full | shell-b | mean | before map | 6 | 6 | 0 | 0 | 0 |
| full | shell-b | mean | identity | 6 | 6 | 0 | 0 | 0 |
| full | shell-b | mean | invert | 6 | 6 | 0 | 0 | 0 |
| full | shell-b | mean | window | 280 | 0 | 0 | 280 | 0 |
| full | shell-b | mean | gamma | 15 | 6 | 0 | 9 | 0 |
| full | shell-b | composite | before map | 9 | 9 | 0 | 0 | 0 |
| full | shell-b | composite | identity | 9 | 9 | 0 | 0 | 0 |
| full | shell-b | composite | invert | 14 | 14 | 0 | 0 | 0 |
| full | shell-b | composite | window | 283 | 0 | 282 | 1 | 0 |
| full | shell-b | composite | gamma | 20 | 0 | 20 | 0 | 0 |
| full | shell-c | max | before map | 6 | 6 | 0 | 0 | 0 |
| full | shell-c | max | identity | 6 | 6 | 0 | 0 | 0 |
| full | shell-c | max | invert | 6 | 6 | 0 | 0 | 0 |
| full | shell-c | max | window | 306 | 0 | 0 | 296 | 10 |
| full | shell-c | max | gamma | 34 | 6 | 0 | 28 | 0 |
| full | shell-c | mean | before map | 6 | 6 | 0 | 0 | 0 |
| full | shell-c | mean | identity | 6 | 6 | 0 | 0 | 0 |
| full | shell-c | mean | invert | 6 | 6 | 0 | 0 | 0 |
| full | shell-c | mean | window | 202 | 0 | 0 | 195 | 7 |
| full | shell-c | mean | gamma | 28 | 6 | 0 | 22 | 0 |
| full | shell-c | composite | before map | 12 | 10 | 2 | 0 | 0 |
| full | shell-c | composite | identity | 12 | 10 | 2 | 0 | 0 |
| full | shell-c | composite | invert | 18 | 16 | 2 | 0 | 0 |
| full | shell-c | composite | window | 455 | 0 | 455 | 0 | 0 |
| full | shell-c | composite | gamma | 16 | 0 | 16 | 0 | 0 |
| full | wires-min-a | min | before map | 16 | 16 | 0 | 0 | 0 |
| full | wires-min-a | min | identity | 16 | 16 | 0 | 0 | 0 |
| full | wires-min-a | min | invert | 16 | 16 | 0 | 0 | 0 |
| full | wires-min-a | min | window | 145 | 0 | 0 | 98 | 47 |
| full | wires-min-a | min | gamma | 14 | 0 | 0 | 9 | 5 |
| full | wires-min-b | min | before map | 23 | 22 | 0 | 0 | 1 |
| full | wires-min-b | min | identity | 23 | 22 | 0 | 0 | 1 |
| full | wires-min-b | min | invert | 23 | 22 | 0 | 0 | 1 |
| full | wires-min-b | min | window | 197 | 3 | 0 | 149 | 45 |
| full | wires-min-b | min | gamma | 10 | 8 | 0 | 1 | 1 |
| full | wires-min-c | min | before map | 14 | 14 | 0 | 0 | 0 |
| full | wires-min-c | min | identity | 14 | 14 | 0 | 0 | 0 |
| full | wires-min-c | min | invert | 14 | 14 | 0 | 0 | 0 |
| full | wires-min-c | min | window | 96 | 0 | 0 | 77 | 19 |
| full | wires-min-c | min | gamma | 6 | 5 | 0 | 1 | 0 |
| full | spheres-min-a | min | before map | 9 | 9 | 0 | 0 | 0 |
| full | spheres-min-a | min | identity | 9 | 9 | 0 | 0 | 0 |
| full | spheres-min-a | min | invert | 9 | 9 | 0 | 0 | 0 |
| full | spheres-min-a | min | window | 110 | 0 | 0 | 110 | 0 |
| full | spheres-min-a | min | gamma | 16 | 9 | 0 | 7 | 0 |
| full | spheres-min-b | min | before map | 11 | 11 | 0 | 0 | 0 |
| full | spheres-min-b | min | identity | 11 | 11 | 0 | 0 | 0 |
| full | spheres-min-b | min | invert | 11 | 11 | 0 | 0 | 0 |
| full | spheres-min-b | min | window | 112 | 0 | 0 | 108 | 4 |
| full | spheres-min-b | min | gamma | 14 | 11 | 0 | 3 | 0 |
| full | spheres-min-c | min | before map | 16 | 16 | 0 | 0 | 0 |
| full | spheres-min-c | min | identity | 16 | 16 | 0 | 0 | 0 |
| full | spheres-min-c | min | invert | 16 | 16 | 0 | 0 | 0 |
| full | spheres-min-c | min | window | 103 | 0 | 0 | 102 | 1 |
| full | spheres-min-c | min | gamma | 16 | 15 | 0 | 1 | 0 |
| full | shell-min-a | min | before map | 12 | 12 | 0 | 0 | 0 |
| full | shell-min-a | min | identity | 12 | 12 | 0 | 0 | 0 |
| full | shell-min-a | min | invert | 12 | 12 | 0 | 0 | 0 |
| full | shell-min-a | min | window | 1003 | 0 | 0 | 949 | 54 |
| full | shell-min-a | min | gamma | 41 | 7 | 0 | 34 | 0 |
| full | shell-min-b | min | before map | 18 | 18 | 0 | 0 | 0 |
| full | shell-min-b | min | identity | 18 | 18 | 0 | 0 | 0 |
| full | shell-min-b | min | invert | 18 | 18 | 0 | 0 | 0 |
| full | shell-min-b | min | window | 975 | 0 | 0 | 940 | 35 |
| full | shell-min-b | min | gamma | 44 | 15 | 0 | 28 | 1 |
| full | shell-min-c | min | before map | 23 | 23 | 0 | 0 | 0 |
| full | shell-min-c | min | identity | 23 | 23 | 0 | 0 | 0 |
| full | shell-min-c | min | invert | 23 | 23 | 0 | 0 | 0 |
| full | shell-min-c | min | window | 749 | 0 | 0 | 722 | 27 |
| full | shell-min-c | min | gamma | 51 | 18 | 0 | 32 | 1 |
| full | behind-probe | max | before map | 13 | 8 | 0 | 0 | 5 |
| full | behind-probe | max | identity | 13 | 8 | 0 | 0 | 5 |
| full | behind-probe | max | invert | 13 | 8 | 0 | 0 | 5 |
| full | behind-probe | max | window | 409 | 0 | 0 | 253 | 156 |
| full | behind-probe | max | gamma | 34 | 4 | 0 | 12 | 18 |
| full | behind-probe | mean | before map | 10 | 10 | 0 | 0 | 0 |
| full | behind-probe | mean | identity | 10 | 10 | 0 | 0 | 0 |
| full | behind-probe | mean | invert | 10 | 10 | 0 | 0 | 0 |
| full | behind-probe | mean | window | 79 | 3 | 0 | 73 | 3 |
| full | behind-probe | mean | gamma | 5 | 4 | 0 | 1 | 0 |
| full | behind-probe | composite | before map | 5 | 0 | 5 | 0 | 0 |
| full | behind-probe | composite | identity | 5 | 0 | 5 | 0 | 0 |
| full | behind-probe | composite | invert | 8 | 3 | 5 | 0 | 0 |
| full | behind-probe | composite | window | 127 | 0 | 127 | 0 | 0 |
| full | behind-probe | composite | gamma | 6 | 0 | 6 | 0 | 0 |
| full | behind-probe-min | min | before map | 16 | 16 | 0 | 0 | 0 |
| full | behind-probe-min | min | identity | 16 | 16 | 0 | 0 | 0 |
| full | behind-probe-min | min | invert | 16 | 16 | 0 | 0 | 0 |
| full | behind-probe-min | min | window | 79 | 1 | 0 | 64 | 14 |
| full | behind-probe-min | min | gamma | 4 | 2 | 0 | 1 | 1 |
| full | map-invert-apex | max | before map | 13 | 8 | 0 | 0 | 5 |
| full | map-invert-apex | max | identity | 13 | 8 | 0 | 0 | 5 |
| full | map-invert-apex | max | invert | 13 | 8 | 0 | 0 | 5 |
| full | map-invert-apex | max | window | 409 | 0 | 0 | 253 | 156 |
| full | map-invert-apex | max | gamma | 34 | 4 | 0 | 12 | 18 |
| full | map-invert-apex | composite | before map | 18 | 9 | 9 | 0 | 0 |
| full | map-invert-apex | composite | identity | 18 | 9 | 9 | 0 | 0 |
| full | map-invert-apex | composite | invert | 22 | 13 | 9 | 0 | 0 |
| full | map-invert-apex | composite | window | 310 | 3 | 307 | 0 | 0 |
| full | map-invert-apex | composite | gamma | 11 | 4 | 7 | 0 | 0 |
| full | map-invert-apex | min | before map | 3 | 3 | 0 | 0 | 0 |
| full | map-invert-apex | min | identity | 3 | 3 | 0 | 0 | 0 |
| full | map-invert-apex | min | invert | 3 | 3 | 0 | 0 | 0 |
| full | map-invert-apex | min | window | 10 | 0 | 0 | 9 | 1 |
| full | map-a | max | before map | 6 | 6 | 0 | 0 | 0 |
| full | map-a | max | identity | 6 | 6 | 0 | 0 | 0 |
| full | map-a | max | invert | 6 | 6 | 0 | 0 | 0 |
| full | map-a | max | window | 94 | 0 | 0 | 82 | 12 |
| full | map-a | max | gamma | 17 | 6 | 0 | 7 | 4 |
| full | map-a | composite | before map | 1 | 0 | 1 | 0 | 0 |
| full | map-a | composite | identity | 1 | 0 | 1 | 0 | 0 |
| full | map-a | composite | invert | 4 | 3 | 1 | 0 | 0 |
| full | map-a | composite | window | 197 | 0 | 194 | 3 | 0 |
| full | map-a | composite | gamma | 20 | 0 | 18 | 2 | 0 |
| full | map-b | max | before map | 8 | 8 | 0 | 0 | 0 |
| full | map-b | max | identity | 8 | 8 | 0 | 0 | 0 |
| full | map-b | max | invert | 8 | 8 | 0 | 0 | 0 |
| full | map-b | max | window | 464 | 0 | 0 | 430 | 34 |
| full | map-b | max | gamma | 58 | 6 | 0 | 49 | 3 |
| full | map-b | composite | before map | 2 | 2 | 0 | 0 | 0 |
| full | map-b | composite | identity | 2 | 2 | 0 | 0 | 0 |
| full | map-b | composite | invert | 5 | 5 | 0 | 0 | 0 |
| full | map-b | composite | window | 395 | 0 | 391 | 4 | 0 |
| full | map-b | composite | gamma | 12 | 0 | 11 | 1 | 0 |
| full | map-b | min | before map | 6 | 6 | 0 | 0 | 0 |
| full | map-b | min | identity | 6 | 6 | 0 | 0 | 0 |
| full | map-b | min | invert | 6 | 6 | 0 | 0 | 0 |
| full | map-b | min | window | 386 | 0 | 0 | 380 | 6 |
| full | map-b | min | gamma | 19 | 6 | 0 | 13 | 0 |
| full | map-change | max | before map | 11 | 11 | 0 | 0 | 0 |
| full | map-change | max | identity | 11 | 11 | 0 | 0 | 0 |
| full | map-change | max | invert | 11 | 11 | 0 | 0 | 0 |
| full | map-change | max | window | 465 | 0 | 0 | 436 | 29 |
| full | map-change | max | gamma | 49 | 6 | 0 | 39 | 4 |
| full | map-change | composite | before map | 12 | 6 | 6 | 0 | 0 |
| full | map-change | composite | identity | 12 | 6 | 6 | 0 | 0 |
| full | map-change | composite | invert | 12 | 6 | 6 | 0 | 0 |
| full | map-change | composite | window | 319 | 0 | 316 | 3 | 0 |
| full | map-change | composite | gamma | 23 | 4 | 17 | 2 | 0 |
| full | map-change | min | before map | 6 | 6 | 0 | 0 | 0 |
| full | map-change | min | identity | 6 | 6 | 0 | 0 | 0 |
| full | map-change | min | invert | 6 | 6 | 0 | 0 | 0 |
| full | map-change | min | window | 199 | 0 | 0 | 197 | 2 |
| full | map-change | min | gamma | 14 | 6 | 0 | 7 | 1 |
| full | early-stop | composite | before map | 118 | 43 | 75 | 0 | 0 |
| full | early-stop | composite | identity | 118 | 43 | 75 | 0 | 0 |
| full | early-stop | composite | invert | 118 | 43 | 75 | 0 | 0 |
| full | early-stop | composite | window | 357 | 0 | 355 | 2 | 0 |
| full | early-stop | composite | gamma | 54 | 18 | 36 | 0 | 0 |
| full | link-bad-crc | max | before map | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-crc | max | identity | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-crc | max | invert | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-crc | max | window | 94 | 0 | 0 | 82 | 12 |
| full | link-bad-crc | max | gamma | 17 | 6 | 0 | 7 | 4 |
| full | link-bad-crc | composite | before map | 1 | 0 | 1 | 0 | 0 |
| full | link-bad-crc | composite | identity | 1 | 0 | 1 | 0 | 0 |
| full | link-bad-crc | composite | invert | 4 | 3 | 1 | 0 | 0 |
| full | link-bad-crc | composite | window | 197 | 0 | 194 | 3 | 0 |
| full | link-bad-crc | composite | gamma | 20 | 0 | 18 | 2 | 0 |
| full | link-missing-beam | max | before map | 2 | 2 | 0 | 0 | 0 |
| full | link-missing-beam | max | identity | 2 | 2 | 0 | 0 | 0 |
| full | link-missing-beam | max | invert | 2 | 2 | 0 | 0 | 0 |
| full | link-missing-beam | max | window | 8 | 0 | 0 | 8 | 0 |
| full | link-missing-beam | max | gamma | 2 | 2 | 0 | 0 | 0 |
| full | link-missing-beam | mean | before map | 2 | 2 | 0 | 0 | 0 |
| full | link-missing-beam | mean | identity | 2 | 2 | 0 | 0 | 0 |
| full | link-missing-beam | mean | invert | 2 | 2 | 0 | 0 | 0 |
| full | link-missing-beam | mean | window | 22 | 0 | 0 | 22 | 0 |
| full | link-missing-beam | mean | gamma | 3 | 2 | 0 | 1 | 0 |
| full | link-missing-beam | composite | invert | 7 | 7 | 0 | 0 | 0 |
| full | link-missing-beam | composite | window | 52 | 0 | 51 | 1 | 0 |
| full | link-reordered-beam | max | before map | 6 | 6 | 0 | 0 | 0 |
| full | link-reordered-beam | max | identity | 6 | 6 | 0 | 0 | 0 |
| full | link-reordered-beam | max | invert | 6 | 6 | 0 | 0 | 0 |
| full | link-reordered-beam | max | window | 68 | 0 | 0 | 66 | 2 |
| full | link-reordered-beam | max | gamma | 9 | 6 | 0 | 2 | 1 |
| full | link-reordered-beam | mean | before map | 6 | 6 | 0 | 0 | 0 |
| full | link-reordered-beam | mean | identity | 6 | 6 | 0 | 0 | 0 |
| full | link-reordered-beam | mean | invert | 6 | 6 | 0 | 0 | 0 |
| full | link-reordered-beam | mean | window | 23 | 0 | 0 | 23 | 0 |
| full | link-reordered-beam | mean | gamma | 6 | 6 | 0 | 0 | 0 |
| full | link-reordered-beam | composite | invert | 3 | 3 | 0 | 0 | 0 |
| full | link-reordered-beam | composite | window | 54 | 0 | 54 | 0 | 0 |
| full | link-wrong-number | max | before map | 6 | 6 | 0 | 0 | 0 |
| full | link-wrong-number | max | identity | 6 | 6 | 0 | 0 | 0 |
| full | link-wrong-number | max | invert | 6 | 6 | 0 | 0 | 0 |
| full | link-wrong-number | max | window | 94 | 0 | 0 | 82 | 12 |
| full | link-wrong-number | max | gamma | 17 | 6 | 0 | 7 | 4 |
| full | link-wrong-number | composite | before map | 1 | 0 | 1 | 0 | 0 |
| full | link-wrong-number | composite | identity | 1 | 0 | 1 | 0 | 0 |
| full | link-wrong-number | composite | invert | 4 | 3 | 1 | 0 | 0 |
| full | link-wrong-number | composite | window | 197 | 0 | 194 | 3 | 0 |
| full | link-wrong-number | composite | gamma | 20 | 0 | 18 | 2 | 0 |
| full | link-truncated | max | before map | 2 | 2 | 0 | 0 | 0 |
| full | link-truncated | max | identity | 2 | 2 | 0 | 0 | 0 |
| full | link-truncated | max | invert | 2 | 2 | 0 | 0 | 0 |
| full | link-truncated | max | window | 8 | 0 | 0 | 8 | 0 |
| full | link-truncated | max | gamma | 2 | 2 | 0 | 0 | 0 |
| full | link-truncated | mean | before map | 2 | 2 | 0 | 0 | 0 |
| full | link-truncated | mean | identity | 2 | 2 | 0 | 0 | 0 |
| full | link-truncated | mean | invert | 2 | 2 | 0 | 0 | 0 |
| full | link-truncated | mean | window | 22 | 0 | 0 | 22 | 0 |
| full | link-truncated | mean | gamma | 3 | 2 | 0 | 1 | 0 |
| full | link-truncated | composite | invert | 7 | 7 | 0 | 0 | 0 |
| full | link-truncated | composite | window | 52 | 0 | 51 | 1 | 0 |
| full | link-bad-last | max | before map | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-last | max | identity | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-last | max | invert | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-last | max | window | 68 | 0 | 0 | 66 | 2 |
| full | link-bad-last | max | gamma | 9 | 6 | 0 | 2 | 1 |
| full | link-bad-last | mean | before map | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-last | mean | identity | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-last | mean | invert | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-last | mean | window | 23 | 0 | 0 | 23 | 0 |
| full | link-bad-last | mean | gamma | 6 | 6 | 0 | 0 | 0 |
| full | link-bad-last | composite | invert | 3 | 3 | 0 | 0 | 0 |
| full | link-bad-last | composite | window | 54 | 0 | 54 | 0 | 0 |

Under the maps the causes add up to validity 1356, lookup 5620, index 11807 and position 2994 pixels.

## Summary by map

| Configuration | Map | Rows passed | Lowest share | Where | Rows passed, round-first twin | Lowest share, round-first twin |
|---|---|---|---|---|---|---|
| ci | before map | 71 of 71 | 99.22 % | wires-c max | 71 of 71 | 99.22 % |
| ci | identity | 71 of 71 | 99.22 % | wires-c max | 71 of 71 | 99.22 % |
| ci | invert | 71 of 71 | 99.22 % | wires-c max | 71 of 71 | 99.22 % |
| ci | window | 61 of 71 | 97.66 % | wires-b composite | 34 of 71 | 89.45 % |
| ci | gamma | 70 of 71 | 98.83 % | wires-c max | 66 of 71 | 98.05 % |
| full | before map | 71 of 71 | 99.97 % | wires-b max | 71 of 71 | 99.97 % |
| full | identity | 71 of 71 | 99.97 % | wires-b max | 71 of 71 | 99.97 % |
| full | invert | 71 of 71 | 99.97 % | wires-b max | 71 of 71 | 99.97 % |
| full | window | 70 of 71 | 98.88 % | wires-b max | 45 of 71 | 97.44 % |
| full | gamma | 71 of 71 | 99.53 % | wires-b max | 71 of 71 | 99.21 % |

Result: 131 passed, 11 missed. The misses, with the maps below the bar, are:

- ci wires-a mean: window 98.83 %
- ci wires-b max: window 98.44 %
- ci wires-b mean: window 98.83 %
- ci wires-b composite: window 97.66 %
- ci wires-c max: window 98.05 %, gamma 98.83 %
- ci wires-c mean: window 97.66 %
- ci wires-min-b min: window 98.57 %
- ci wires-min-c min: window 98.96 %
- ci behind-probe mean: window 98.83 %
- ci behind-probe composite: window 98.05 %
- full wires-b max: window 98.88 %

The largest difference is the one before the map. Every pixel more than one level from the twin is counted under one cause. Validity means that a sample along the ray is valid in the model and not in the twin, or the reverse, which happens at the edge of the volume and at the z test. Lookup means that a composite sample reads the opacity entry next to the twin's, because the two sample values lie on either side of an integer. Index means that the pixel comes within one level once the model's own result, before it is rounded to the map index, is read through the map as the twin reads it, so the miss lies in the index that the model hands to the map. Position covers the rest, where the model's samples themselves differ from the twin's, mostly where a sample position accurate to 1/256 of a beam meets a steep intensity edge.

The gate compares the model with its twin only. Agreement of the RTL with the model is checked by the testbenches against expect.hex and is not part of this record.
