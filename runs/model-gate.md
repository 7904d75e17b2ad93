# Model gate

The gate renders every case of the listed configurations with the fixed-point model and with its double-precision twin, from the same register values, and counts per case and mode the output pixels where the two differ by at most one gray level. Each case and mode is counted once before the gray map and once under each listed map, which then replaces the case's own maps on every plane. The twin carries its unrounded result to the map, reads the 256 entries as a function linear between entries v and v + 1 and rounds once, at the pixel. A case and mode passes when every map reaches 99 % or more against that twin.

Run on 1139ad23b7e9c4fb2a8b503166225367654af23f with `slabgen gate --config ci --config full`.

Each map cell gives the share against the twin that rounds once and, in parentheses, the share against the twin of release 1.1, which rounds its result to 8 bits and then looks the map up.

## Configuration ci

| Case | Mode | Pixels | Before map | identity | invert | window | gamma | Largest difference | Result |
|---|---|---|---|---|---|---|---|---|---|
| wires-a | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (95.70 %) | 100.00 % (99.61 %) | 1 | pass |
| wires-a | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (97.66 %) | 100.00 % (99.61 %) | 1 | pass |
| wires-a | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.83 %) | 100.00 % (100.00 %) | 1 | pass |
| wires-b | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (93.75 %) | 99.61 % (99.22 %) | 1 | pass |
| wires-b | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (98.05 %) | 100.00 % (100.00 %) | 1 | pass |
| wires-b | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (97.27 %) | 100.00 % (100.00 %) | 1 | pass |
| wires-c | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.22 % (96.09 %) | 100.00 % (98.83 %) | 1 | pass |
| wires-c | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.05 %) | 100.00 % (99.61 %) | 1 | pass |
| wires-c | composite | 256 | 99.61 % | 99.61 % (99.61 %) | 99.61 % (99.61 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 2 | pass |
| spheres-a | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-a | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-a | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.44 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-b | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-b | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-b | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-c | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.83 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-c | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-c | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-a | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 0 | pass |
| shell-a | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-a | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-b | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-b | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-b | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-c | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-c | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-c | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| wires-min-a | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.87 % (98.57 %) | 100.00 % (99.87 %) | 1 | pass |
| wires-min-b | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.57 %) | 100.00 % (100.00 %) | 1 | pass |
| wires-min-c | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.57 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-min-a | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.74 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-min-b | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.87 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-min-c | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-min-a | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.74 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-min-b | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.87 %) | 100.00 % (100.00 %) | 1 | pass |
| shell-min-c | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.74 %) | 100.00 % (100.00 %) | 1 | pass |
| behind-probe | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (95.70 %) | 100.00 % (98.44 %) | 1 | pass |
| behind-probe | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (97.27 %) | 100.00 % (100.00 %) | 1 | pass |
| behind-probe | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (97.66 %) | 100.00 % (100.00 %) | 1 | pass |
| behind-probe-min | min | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.44 %) | 100.00 % (99.74 %) | 1 | pass |
| map-invert-apex | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (95.70 %) | 100.00 % (98.44 %) | 1 | pass |
| map-invert-apex | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.61 % (94.53 %) | 100.00 % (100.00 %) | 1 | pass |
| map-invert-apex | min | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (97.66 %) | 100.00 % (99.61 %) | 1 | pass |
| map-a | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| map-a | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| map-a | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.44 %) | 100.00 % (100.00 %) | 1 | pass |
| map-b | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| map-b | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| map-b | min | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| map-change | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| map-change | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| map-change | min | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 0 | pass |
| early-stop | composite | 768 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.87 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| link-bad-crc | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| link-bad-crc | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| link-bad-crc | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.44 %) | 100.00 % (100.00 %) | 1 | pass |
| link-missing-beam | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| link-missing-beam | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| link-missing-beam | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| link-reordered-beam | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.83 %) | 100.00 % (100.00 %) | 1 | pass |
| link-reordered-beam | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| link-reordered-beam | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| link-wrong-number | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| link-wrong-number | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| link-wrong-number | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.44 %) | 100.00 % (100.00 %) | 1 | pass |
| link-truncated | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| link-truncated | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |
| link-truncated | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.22 %) | 100.00 % (100.00 %) | 1 | pass |
| link-bad-last | max | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (98.83 %) | 100.00 % (100.00 %) | 1 | pass |
| link-bad-last | mean | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 1 | pass |
| link-bad-last | composite | 256 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.61 %) | 100.00 % (100.00 %) | 1 | pass |

## Configuration full

| Case | Mode | Pixels | Before map | identity | invert | window | gamma | Largest difference | Result |
|---|---|---|---|---|---|---|---|---|---|
| wires-a | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.95 % (99.48 %) | 99.99 % (99.97 %) | 20 | pass |
| wires-a | mean | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.99 % (99.91 %) | 100.00 % (100.00 %) | 19 | pass |
| wires-a | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.95 % (99.71 %) | 100.00 % (100.00 %) | 1 | pass |
| wires-b | max | 147456 | 99.98 % | 99.98 % (99.98 %) | 99.98 % (99.98 %) | 99.78 % (98.84 %) | 99.89 % (99.62 %) | 45 | pass |
| wires-b | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.69 %) | 100.00 % (100.00 %) | 17 | pass |
| wires-b | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 99.99 % (99.99 %) | 99.95 % (99.54 %) | 100.00 % (99.98 %) | 17 | pass |
| wires-c | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.87 % (99.02 %) | 99.97 % (99.88 %) | 19 | pass |
| wires-c | mean | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 100.00 % (99.85 %) | 100.00 % (100.00 %) | 20 | pass |
| wires-c | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.97 % (99.84 %) | 100.00 % (99.99 %) | 1 | pass |
| spheres-a | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.99 % (99.64 %) | 99.99 % (99.95 %) | 33 | pass |
| spheres-a | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.83 %) | 100.00 % (100.00 %) | 1 | pass |
| spheres-a | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.52 %) | 100.00 % (99.92 %) | 1 | pass |
| spheres-b | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.84 %) | 100.00 % (100.00 %) | 32 | pass |
| spheres-b | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.62 %) | 100.00 % (99.98 %) | 30 | pass |
| spheres-b | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 99.99 % (99.99 %) | 100.00 % (99.67 %) | 100.00 % (99.98 %) | 1 | pass |
| spheres-c | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.56 %) | 100.00 % (99.96 %) | 33 | pass |
| spheres-c | mean | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 100.00 % (99.66 %) | 99.99 % (99.98 %) | 31 | pass |
| spheres-c | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.60 %) | 100.00 % (99.94 %) | 1 | pass |
| shell-a | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.96 % (98.68 %) | 100.00 % (99.83 %) | 3 | pass |
| shell-a | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.33 %) | 100.00 % (99.93 %) | 48 | pass |
| shell-a | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.24 %) | 100.00 % (99.92 %) | 2 | pass |
| shell-b | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.13 %) | 99.99 % (99.87 %) | 48 | pass |
| shell-b | mean | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 100.00 % (99.24 %) | 100.00 % (99.93 %) | 46 | pass |
| shell-b | composite | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.99 % (99.22 %) | 100.00 % (99.92 %) | 2 | pass |
| shell-c | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.99 % (99.20 %) | 99.99 % (99.90 %) | 50 | pass |
| shell-c | mean | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.99 % (99.28 %) | 99.99 % (99.92 %) | 46 | pass |
| shell-c | composite | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.99 % (99.30 %) | 100.00 % (99.91 %) | 2 | pass |
| wires-min-a | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.96 %) | 100.00 % (100.00 %) | 18 | pass |
| wires-min-b | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.92 %) | 100.00 % (100.00 %) | 45 | pass |
| wires-min-c | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.95 %) | 100.00 % (100.00 %) | 20 | pass |
| spheres-min-a | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.81 %) | 100.00 % (99.98 %) | 29 | pass |
| spheres-min-b | min | 442368 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 100.00 % (99.83 %) | 100.00 % (99.99 %) | 32 | pass |
| spheres-min-c | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.67 %) | 100.00 % (99.98 %) | 33 | pass |
| shell-min-a | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.15 %) | 100.00 % (99.95 %) | 48 | pass |
| shell-min-b | min | 442368 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.99 % (99.21 %) | 100.00 % (99.95 %) | 48 | pass |
| shell-min-c | min | 442368 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.99 % (99.22 %) | 99.99 % (99.94 %) | 48 | pass |
| behind-probe | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.96 % (99.57 %) | 99.99 % (99.97 %) | 20 | pass |
| behind-probe | mean | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 100.00 % (99.89 %) | 100.00 % (100.00 %) | 19 | pass |
| behind-probe | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.79 %) | 100.00 % (100.00 %) | 1 | pass |
| behind-probe-min | min | 442368 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.97 %) | 100.00 % (100.00 %) | 19 | pass |
| map-invert-apex | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.96 % (99.57 %) | 99.99 % (99.97 %) | 20 | pass |
| map-invert-apex | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 99.99 % (99.99 %) | 99.98 % (99.71 %) | 100.00 % (100.00 %) | 8 | pass |
| map-invert-apex | min | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.98 %) | 100.00 % (100.00 %) | 16 | pass |
| map-a | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.99 % (99.64 %) | 99.99 % (99.95 %) | 33 | pass |
| map-a | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.83 %) | 100.00 % (100.00 %) | 1 | pass |
| map-a | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.52 %) | 100.00 % (99.92 %) | 1 | pass |
| map-b | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.97 % (98.99 %) | 99.99 % (99.86 %) | 48 | pass |
| map-b | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.99 % (99.38 %) | 100.00 % (99.93 %) | 2 | pass |
| map-b | min | 147456 | 99.98 % | 99.98 % (99.98 %) | 99.98 % (99.98 %) | 99.99 % (99.12 %) | 100.00 % (99.95 %) | 46 | pass |
| map-change | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.97 % (98.94 %) | 99.99 % (99.85 %) | 48 | pass |
| map-change | composite | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.96 % (99.17 %) | 99.99 % (99.92 %) | 20 | pass |
| map-change | min | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.99 % (99.20 %) | 99.99 % (99.93 %) | 43 | pass |
| early-stop | composite | 442368 | 99.98 % | 99.98 % (99.98 %) | 99.98 % (99.98 %) | 99.98 % (99.67 %) | 99.99 % (99.96 %) | 30 | pass |
| link-bad-crc | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.99 % (99.64 %) | 99.99 % (99.95 %) | 33 | pass |
| link-bad-crc | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.83 %) | 100.00 % (100.00 %) | 1 | pass |
| link-bad-crc | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.52 %) | 100.00 % (99.92 %) | 1 | pass |
| link-missing-beam | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.84 %) | 100.00 % (100.00 %) | 32 | pass |
| link-missing-beam | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.62 %) | 100.00 % (99.98 %) | 30 | pass |
| link-missing-beam | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 99.99 % (99.99 %) | 100.00 % (99.67 %) | 100.00 % (99.98 %) | 1 | pass |
| link-reordered-beam | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.56 %) | 100.00 % (99.96 %) | 33 | pass |
| link-reordered-beam | mean | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 100.00 % (99.66 %) | 99.99 % (99.98 %) | 31 | pass |
| link-reordered-beam | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.60 %) | 100.00 % (99.94 %) | 1 | pass |
| link-wrong-number | max | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 99.99 % (99.64 %) | 99.99 % (99.95 %) | 33 | pass |
| link-wrong-number | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.83 %) | 100.00 % (100.00 %) | 1 | pass |
| link-wrong-number | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 99.98 % (99.52 %) | 100.00 % (99.92 %) | 1 | pass |
| link-truncated | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.84 %) | 100.00 % (100.00 %) | 32 | pass |
| link-truncated | mean | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.62 %) | 100.00 % (99.98 %) | 30 | pass |
| link-truncated | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 99.99 % (99.99 %) | 100.00 % (99.67 %) | 100.00 % (99.98 %) | 1 | pass |
| link-bad-last | max | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.56 %) | 100.00 % (99.96 %) | 33 | pass |
| link-bad-last | mean | 147456 | 99.99 % | 99.99 % (99.99 %) | 99.99 % (99.99 %) | 100.00 % (99.66 %) | 99.99 % (99.98 %) | 31 | pass |
| link-bad-last | composite | 147456 | 100.00 % | 100.00 % (100.00 %) | 100.00 % (100.00 %) | 100.00 % (99.60 %) | 100.00 % (99.94 %) | 1 | pass |

## Causes

Pixels more than one level from the twin, by cause, for every case, mode and map with any.

| Configuration | Case | Mode | Map | Pixels off | Validity | Lookup | Index | Position |
|---|---|---|---|---|---|---|---|---|
| ci | wires-a | max | window | 1 | 0 | 0 | 1 | 0 |
| ci | wires-b | max | gamma | 1 | 0 | 0 | 1 | 0 |
| ci | wires-b | mean | window | 1 | 0 | 0 | 1 | 0 |
| ci | wires-c | max | window | 2 | 0 | 0 | 2 | 0 |
| ci | wires-c | composite | before map | 1 | 1 | 0 | 0 | 0 |
| ci | wires-c | composite | identity | 1 | 1 | 0 | 0 | 0 |
| ci | wires-c | composite | invert | 1 | 1 | 0 | 0 | 0 |
| ci | wires-min-a | min | window | 1 | 0 | 0 | 1 | 0 |
| ci | map-invert-apex | composite | window | 1 | 0 | 1 | 0 | 0 |
| ci | early-stop | composite | window | 1 | 0 | 1 | 0 | 0 |
| full | wires-a | max | before map | 8 | 8 | 0 | 0 | 0 |
| full | wires-a | max | identity | 8 | 8 | 0 | 0 | 0 |
| full | wires-a | max | invert | 8 | 8 | 0 | 0 | 0 |
| full | wires-a | max | window | 78 | 0 | 0 | 75 | 3 |
| full | wires-a | max | gamma | 13 | 2 | 0 | 10 | 1 |
| full | wires-a | mean | before map | 8 | 8 | 0 | 0 | 0 |
| full | wires-a | mean | identity | 8 | 8 | 0 | 0 | 0 |
| full | wires-a | mean | invert | 8 | 8 | 0 | 0 | 0 |
| full | wires-a | mean | window | 19 | 0 | 0 | 16 | 3 |
| full | wires-a | composite | window | 68 | 0 | 68 | 0 | 0 |
| full | wires-b | max | before map | 25 | 25 | 0 | 0 | 0 |
| full | wires-b | max | identity | 25 | 25 | 0 | 0 | 0 |
| full | wires-b | max | invert | 25 | 25 | 0 | 0 | 0 |
| full | wires-b | max | window | 329 | 11 | 0 | 298 | 20 |
| full | wires-b | max | gamma | 157 | 16 | 0 | 120 | 21 |
| full | wires-b | mean | before map | 3 | 3 | 0 | 0 | 0 |
| full | wires-b | mean | identity | 3 | 3 | 0 | 0 | 0 |
| full | wires-b | mean | invert | 3 | 3 | 0 | 0 | 0 |
| full | wires-b | mean | window | 2 | 1 | 0 | 1 | 0 |
| full | wires-b | mean | gamma | 1 | 1 | 0 | 0 | 0 |
| full | wires-b | composite | before map | 3 | 3 | 0 | 0 | 0 |
| full | wires-b | composite | identity | 3 | 3 | 0 | 0 | 0 |
| full | wires-b | composite | invert | 8 | 8 | 0 | 0 | 0 |
| full | wires-b | composite | window | 72 | 0 | 72 | 0 | 0 |
| full | wires-b | composite | gamma | 4 | 1 | 3 | 0 | 0 |
| full | wires-c | max | before map | 4 | 4 | 0 | 0 | 0 |
| full | wires-c | max | identity | 4 | 4 | 0 | 0 | 0 |
| full | wires-c | max | invert | 4 | 4 | 0 | 0 | 0 |
| full | wires-c | max | window | 194 | 0 | 0 | 182 | 12 |
| full | wires-c | max | gamma | 51 | 0 | 0 | 41 | 10 |
| full | wires-c | mean | before map | 8 | 8 | 0 | 0 | 0 |
| full | wires-c | mean | identity | 8 | 8 | 0 | 0 | 0 |
| full | wires-c | mean | invert | 8 | 8 | 0 | 0 | 0 |
| full | wires-c | mean | window | 3 | 3 | 0 | 0 | 0 |
| full | wires-c | mean | gamma | 4 | 4 | 0 | 0 | 0 |
| full | wires-c | composite | invert | 4 | 4 | 0 | 0 | 0 |
| full | wires-c | composite | window | 39 | 0 | 39 | 0 | 0 |
| full | wires-c | composite | gamma | 2 | 0 | 2 | 0 | 0 |
| full | spheres-a | max | before map | 8 | 8 | 0 | 0 | 0 |
| full | spheres-a | max | identity | 8 | 8 | 0 | 0 | 0 |
| full | spheres-a | max | invert | 8 | 8 | 0 | 0 | 0 |
| full | spheres-a | max | window | 13 | 0 | 0 | 13 | 0 |
| full | spheres-a | max | gamma | 14 | 8 | 0 | 6 | 0 |
| full | spheres-a | composite | invert | 2 | 2 | 0 | 0 | 0 |
| full | spheres-a | composite | window | 25 | 0 | 24 | 1 | 0 |
| full | spheres-a | composite | gamma | 3 | 0 | 2 | 1 | 0 |
| full | spheres-b | max | before map | 5 | 5 | 0 | 0 | 0 |
| full | spheres-b | max | identity | 5 | 5 | 0 | 0 | 0 |
| full | spheres-b | max | invert | 5 | 5 | 0 | 0 | 0 |
| full | spheres-b | max | gamma | 4 | 4 | 0 | 0 | 0 |
| full | spheres-b | mean | before map | 3 | 3 | 0 | 0 | 0 |
| full | spheres-b | mean | identity | 3 | 3 | 0 | 0 | 0 |
| full | spheres-b | mean | invert | 3 | 3 | 0 | 0 | 0 |
| full | spheres-b | mean | gamma | 3 | 3 | 0 | 0 | 0 |
| full | spheres-b | composite | invert | 8 | 8 | 0 | 0 | 0 |
| full | spheres-b | composite | window | 5 | 0 | 4 | 1 | 0 |
| full | spheres-c | max | before map | 7 | 7 | 0 | 0 | 0 |
| full | spheres-c | max | identity | 7 | 7 | 0 | 0 | 0 |
| full | spheres-c | max | invert | 7 | 7 | 0 | 0 | 0 |
| full | spheres-c | max | window | 3 | 0 | 0 | 3 | 0 |
| full | spheres-c | max | gamma | 7 | 7 | 0 | 0 | 0 |
| full | spheres-c | mean | before map | 8 | 8 | 0 | 0 | 0 |
| full | spheres-c | mean | identity | 8 | 8 | 0 | 0 | 0 |
| full | spheres-c | mean | invert | 8 | 8 | 0 | 0 | 0 |
| full | spheres-c | mean | gamma | 8 | 8 | 0 | 0 | 0 |
| full | spheres-c | composite | invert | 3 | 3 | 0 | 0 | 0 |
| full | shell-a | max | before map | 7 | 7 | 0 | 0 | 0 |
| full | shell-a | max | identity | 7 | 7 | 0 | 0 | 0 |
| full | shell-a | max | invert | 7 | 7 | 0 | 0 | 0 |
| full | shell-a | max | window | 53 | 0 | 0 | 53 | 0 |
| full | shell-a | max | gamma | 4 | 0 | 0 | 4 | 0 |
| full | shell-a | mean | before map | 4 | 4 | 0 | 0 | 0 |
| full | shell-a | mean | identity | 4 | 4 | 0 | 0 | 0 |
| full | shell-a | mean | invert | 4 | 4 | 0 | 0 | 0 |
| full | shell-a | mean | gamma | 4 | 4 | 0 | 0 | 0 |
| full | shell-a | composite | before map | 4 | 4 | 0 | 0 | 0 |
| full | shell-a | composite | identity | 4 | 4 | 0 | 0 | 0 |
| full | shell-a | composite | invert | 7 | 7 | 0 | 0 | 0 |
| full | shell-a | composite | window | 17 | 0 | 15 | 2 | 0 |
| full | shell-a | composite | gamma | 3 | 0 | 2 | 1 | 0 |
| full | shell-b | max | before map | 3 | 3 | 0 | 0 | 0 |
| full | shell-b | max | identity | 3 | 3 | 0 | 0 | 0 |
| full | shell-b | max | invert | 3 | 3 | 0 | 0 | 0 |
| full | shell-b | max | window | 28 | 0 | 0 | 28 | 0 |
| full | shell-b | max | gamma | 8 | 3 | 0 | 5 | 0 |
| full | shell-b | mean | before map | 8 | 8 | 0 | 0 | 0 |
| full | shell-b | mean | identity | 8 | 8 | 0 | 0 | 0 |
| full | shell-b | mean | invert | 8 | 8 | 0 | 0 | 0 |
| full | shell-b | mean | window | 1 | 0 | 0 | 1 | 0 |
| full | shell-b | mean | gamma | 7 | 7 | 0 | 0 | 0 |
| full | shell-b | composite | before map | 13 | 13 | 0 | 0 | 0 |
| full | shell-b | composite | identity | 13 | 13 | 0 | 0 | 0 |
| full | shell-b | composite | invert | 17 | 17 | 0 | 0 | 0 |
| full | shell-b | composite | window | 13 | 0 | 12 | 1 | 0 |
| full | shell-b | composite | gamma | 2 | 0 | 2 | 0 | 0 |
| full | shell-c | max | before map | 8 | 8 | 0 | 0 | 0 |
| full | shell-c | max | identity | 8 | 8 | 0 | 0 | 0 |
| full | shell-c | max | invert | 8 | 8 | 0 | 0 | 0 |
| full | shell-c | max | window | 20 | 0 | 0 | 20 | 0 |
| full | shell-c | max | gamma | 8 | 8 | 0 | 0 | 0 |
| full | shell-c | mean | before map | 8 | 8 | 0 | 0 | 0 |
| full | shell-c | mean | identity | 8 | 8 | 0 | 0 | 0 |
| full | shell-c | mean | invert | 8 | 8 | 0 | 0 | 0 |
| full | shell-c | mean | window | 9 | 0 | 0 | 9 | 0 |
| full | shell-c | mean | gamma | 12 | 8 | 0 | 4 | 0 |
| full | shell-c | composite | before map | 10 | 10 | 0 | 0 | 0 |
| full | shell-c | composite | identity | 10 | 10 | 0 | 0 | 0 |
| full | shell-c | composite | invert | 15 | 15 | 0 | 0 | 0 |
| full | shell-c | composite | window | 18 | 0 | 18 | 0 | 0 |
| full | shell-c | composite | gamma | 1 | 0 | 1 | 0 | 0 |
| full | wires-min-a | min | before map | 16 | 16 | 0 | 0 | 0 |
| full | wires-min-a | min | identity | 16 | 16 | 0 | 0 | 0 |
| full | wires-min-a | min | invert | 16 | 16 | 0 | 0 | 0 |
| full | wires-min-a | min | window | 19 | 0 | 0 | 18 | 1 |
| full | wires-min-a | min | gamma | 4 | 0 | 0 | 4 | 0 |
| full | wires-min-b | min | before map | 22 | 22 | 0 | 0 | 0 |
| full | wires-min-b | min | identity | 22 | 22 | 0 | 0 | 0 |
| full | wires-min-b | min | invert | 22 | 22 | 0 | 0 | 0 |
| full | wires-min-b | min | window | 31 | 3 | 0 | 28 | 0 |
| full | wires-min-b | min | gamma | 7 | 7 | 0 | 0 | 0 |
| full | wires-min-c | min | before map | 14 | 14 | 0 | 0 | 0 |
| full | wires-min-c | min | identity | 14 | 14 | 0 | 0 | 0 |
| full | wires-min-c | min | invert | 14 | 14 | 0 | 0 | 0 |
| full | wires-min-c | min | window | 30 | 1 | 0 | 27 | 2 |
| full | wires-min-c | min | gamma | 5 | 5 | 0 | 0 | 0 |
| full | spheres-min-a | min | before map | 14 | 14 | 0 | 0 | 0 |
| full | spheres-min-a | min | identity | 14 | 14 | 0 | 0 | 0 |
| full | spheres-min-a | min | invert | 14 | 14 | 0 | 0 | 0 |
| full | spheres-min-a | min | window | 5 | 0 | 0 | 5 | 0 |
| full | spheres-min-a | min | gamma | 10 | 10 | 0 | 0 | 0 |
| full | spheres-min-b | min | before map | 23 | 23 | 0 | 0 | 0 |
| full | spheres-min-b | min | identity | 23 | 23 | 0 | 0 | 0 |
| full | spheres-min-b | min | invert | 23 | 23 | 0 | 0 | 0 |
| full | spheres-min-b | min | window | 4 | 0 | 0 | 4 | 0 |
| full | spheres-min-b | min | gamma | 15 | 15 | 0 | 0 | 0 |
| full | spheres-min-c | min | before map | 18 | 18 | 0 | 0 | 0 |
| full | spheres-min-c | min | identity | 18 | 18 | 0 | 0 | 0 |
| full | spheres-min-c | min | invert | 18 | 18 | 0 | 0 | 0 |
| full | spheres-min-c | min | window | 4 | 0 | 0 | 4 | 0 |
| full | spheres-min-c | min | gamma | 18 | 18 | 0 | 0 | 0 |
| full | shell-min-a | min | before map | 17 | 17 | 0 | 0 | 0 |
| full | shell-min-a | min | identity | 17 | 17 | 0 | 0 | 0 |
| full | shell-min-a | min | invert | 17 | 17 | 0 | 0 | 0 |
| full | shell-min-a | min | window | 74 | 0 | 0 | 74 | 0 |
| full | shell-min-a | min | gamma | 8 | 7 | 0 | 1 | 0 |
| full | shell-min-b | min | before map | 38 | 38 | 0 | 0 | 0 |
| full | shell-min-b | min | identity | 38 | 38 | 0 | 0 | 0 |
| full | shell-min-b | min | invert | 38 | 38 | 0 | 0 | 0 |
| full | shell-min-b | min | window | 49 | 0 | 0 | 49 | 0 |
| full | shell-min-b | min | gamma | 16 | 16 | 0 | 0 | 0 |
| full | shell-min-c | min | before map | 25 | 25 | 0 | 0 | 0 |
| full | shell-min-c | min | identity | 25 | 25 | 0 | 0 | 0 |
| full | shell-min-c | min | invert | 25 | 25 | 0 | 0 | 0 |
| full | shell-min-c | min | window | 57 | 0 | 0 | 57 | 0 |
| full | shell-min-c | min | gamma | 25 | 21 | 0 | 4 | 0 |
| full | behind-probe | max | before map | 9 | 9 | 0 | 0 | 0 |
| full | behind-probe | max | identity | 9 | 9 | 0 | 0 | 0 |
| full | behind-probe | max | invert | 9 | 9 | 0 | 0 | 0 |
| full | behind-probe | max | window | 66 | 0 | 0 | 63 | 3 |
| full | behind-probe | max | gamma | 12 | 2 | 0 | 10 | 0 |
| full | behind-probe | mean | before map | 8 | 8 | 0 | 0 | 0 |
| full | behind-probe | mean | identity | 8 | 8 | 0 | 0 | 0 |
| full | behind-probe | mean | invert | 8 | 8 | 0 | 0 | 0 |
| full | behind-probe | mean | window | 2 | 0 | 0 | 1 | 1 |
| full | behind-probe | composite | invert | 1 | 1 | 0 | 0 | 0 |
| full | behind-probe | composite | window | 30 | 0 | 30 | 0 | 0 |
| full | behind-probe | composite | gamma | 1 | 0 | 1 | 0 | 0 |
| full | behind-probe-min | min | before map | 17 | 17 | 0 | 0 | 0 |
| full | behind-probe-min | min | identity | 17 | 17 | 0 | 0 | 0 |
| full | behind-probe-min | min | invert | 17 | 17 | 0 | 0 | 0 |
| full | behind-probe-min | min | window | 12 | 0 | 0 | 11 | 1 |
| full | map-invert-apex | max | before map | 9 | 9 | 0 | 0 | 0 |
| full | map-invert-apex | max | identity | 9 | 9 | 0 | 0 | 0 |
| full | map-invert-apex | max | invert | 9 | 9 | 0 | 0 | 0 |
| full | map-invert-apex | max | window | 66 | 0 | 0 | 63 | 3 |
| full | map-invert-apex | max | gamma | 12 | 2 | 0 | 10 | 0 |
| full | map-invert-apex | composite | before map | 2 | 2 | 0 | 0 | 0 |
| full | map-invert-apex | composite | identity | 2 | 2 | 0 | 0 | 0 |
| full | map-invert-apex | composite | invert | 9 | 9 | 0 | 0 | 0 |
| full | map-invert-apex | composite | window | 34 | 0 | 34 | 0 | 0 |
| full | map-invert-apex | composite | gamma | 1 | 1 | 0 | 0 | 0 |
| full | map-invert-apex | min | before map | 1 | 1 | 0 | 0 | 0 |
| full | map-invert-apex | min | identity | 1 | 1 | 0 | 0 | 0 |
| full | map-invert-apex | min | invert | 1 | 1 | 0 | 0 | 0 |
| full | map-a | max | before map | 8 | 8 | 0 | 0 | 0 |
| full | map-a | max | identity | 8 | 8 | 0 | 0 | 0 |
| full | map-a | max | invert | 8 | 8 | 0 | 0 | 0 |
| full | map-a | max | window | 13 | 0 | 0 | 13 | 0 |
| full | map-a | max | gamma | 14 | 8 | 0 | 6 | 0 |
| full | map-a | composite | invert | 2 | 2 | 0 | 0 | 0 |
| full | map-a | composite | window | 25 | 0 | 24 | 1 | 0 |
| full | map-a | composite | gamma | 3 | 0 | 2 | 1 | 0 |
| full | map-b | max | before map | 12 | 12 | 0 | 0 | 0 |
| full | map-b | max | identity | 12 | 12 | 0 | 0 | 0 |
| full | map-b | max | invert | 12 | 12 | 0 | 0 | 0 |
| full | map-b | max | window | 39 | 0 | 0 | 39 | 0 |
| full | map-b | max | gamma | 9 | 6 | 0 | 3 | 0 |
| full | map-b | composite | before map | 1 | 1 | 0 | 0 | 0 |
| full | map-b | composite | identity | 1 | 1 | 0 | 0 | 0 |
| full | map-b | composite | invert | 4 | 4 | 0 | 0 | 0 |
| full | map-b | composite | window | 15 | 0 | 10 | 5 | 0 |
| full | map-b | composite | gamma | 3 | 0 | 1 | 2 | 0 |
| full | map-b | min | before map | 27 | 27 | 0 | 0 | 0 |
| full | map-b | min | identity | 27 | 27 | 0 | 0 | 0 |
| full | map-b | min | invert | 27 | 27 | 0 | 0 | 0 |
| full | map-b | min | window | 14 | 0 | 0 | 14 | 0 |
| full | map-b | min | gamma | 7 | 7 | 0 | 0 | 0 |
| full | map-change | max | before map | 9 | 9 | 0 | 0 | 0 |
| full | map-change | max | identity | 9 | 9 | 0 | 0 | 0 |
| full | map-change | max | invert | 9 | 9 | 0 | 0 | 0 |
| full | map-change | max | window | 37 | 0 | 0 | 37 | 0 |
| full | map-change | max | gamma | 9 | 5 | 0 | 4 | 0 |
| full | map-change | composite | before map | 8 | 8 | 0 | 0 | 0 |
| full | map-change | composite | identity | 8 | 8 | 0 | 0 | 0 |
| full | map-change | composite | invert | 8 | 8 | 0 | 0 | 0 |
| full | map-change | composite | window | 54 | 0 | 49 | 3 | 2 |
| full | map-change | composite | gamma | 8 | 3 | 4 | 0 | 1 |
| full | map-change | min | before map | 8 | 8 | 0 | 0 | 0 |
| full | map-change | min | identity | 8 | 8 | 0 | 0 | 0 |
| full | map-change | min | invert | 8 | 8 | 0 | 0 | 0 |
| full | map-change | min | window | 21 | 0 | 0 | 21 | 0 |
| full | map-change | min | gamma | 8 | 8 | 0 | 0 | 0 |
| full | early-stop | composite | before map | 86 | 38 | 48 | 0 | 0 |
| full | early-stop | composite | identity | 86 | 38 | 48 | 0 | 0 |
| full | early-stop | composite | invert | 86 | 38 | 48 | 0 | 0 |
| full | early-stop | composite | window | 85 | 0 | 82 | 3 | 0 |
| full | early-stop | composite | gamma | 33 | 16 | 17 | 0 | 0 |
| full | link-bad-crc | max | before map | 8 | 8 | 0 | 0 | 0 |
| full | link-bad-crc | max | identity | 8 | 8 | 0 | 0 | 0 |
| full | link-bad-crc | max | invert | 8 | 8 | 0 | 0 | 0 |
| full | link-bad-crc | max | window | 13 | 0 | 0 | 13 | 0 |
| full | link-bad-crc | max | gamma | 14 | 8 | 0 | 6 | 0 |
| full | link-bad-crc | composite | invert | 2 | 2 | 0 | 0 | 0 |
| full | link-bad-crc | composite | window | 25 | 0 | 24 | 1 | 0 |
| full | link-bad-crc | composite | gamma | 3 | 0 | 2 | 1 | 0 |
| full | link-missing-beam | max | before map | 5 | 5 | 0 | 0 | 0 |
| full | link-missing-beam | max | identity | 5 | 5 | 0 | 0 | 0 |
| full | link-missing-beam | max | invert | 5 | 5 | 0 | 0 | 0 |
| full | link-missing-beam | max | gamma | 4 | 4 | 0 | 0 | 0 |
| full | link-missing-beam | mean | before map | 3 | 3 | 0 | 0 | 0 |
| full | link-missing-beam | mean | identity | 3 | 3 | 0 | 0 | 0 |
| full | link-missing-beam | mean | invert | 3 | 3 | 0 | 0 | 0 |
| full | link-missing-beam | mean | gamma | 3 | 3 | 0 | 0 | 0 |
| full | link-missing-beam | composite | invert | 8 | 8 | 0 | 0 | 0 |
| full | link-missing-beam | composite | window | 5 | 0 | 4 | 1 | 0 |
| full | link-reordered-beam | max | before map | 7 | 7 | 0 | 0 | 0 |
| full | link-reordered-beam | max | identity | 7 | 7 | 0 | 0 | 0 |
| full | link-reordered-beam | max | invert | 7 | 7 | 0 | 0 | 0 |
| full | link-reordered-beam | max | window | 3 | 0 | 0 | 3 | 0 |
| full | link-reordered-beam | max | gamma | 7 | 7 | 0 | 0 | 0 |
| full | link-reordered-beam | mean | before map | 8 | 8 | 0 | 0 | 0 |
| full | link-reordered-beam | mean | identity | 8 | 8 | 0 | 0 | 0 |
| full | link-reordered-beam | mean | invert | 8 | 8 | 0 | 0 | 0 |
| full | link-reordered-beam | mean | gamma | 8 | 8 | 0 | 0 | 0 |
| full | link-reordered-beam | composite | invert | 3 | 3 | 0 | 0 | 0 |
| full | link-wrong-number | max | before map | 8 | 8 | 0 | 0 | 0 |
| full | link-wrong-number | max | identity | 8 | 8 | 0 | 0 | 0 |
| full | link-wrong-number | max | invert | 8 | 8 | 0 | 0 | 0 |
| full | link-wrong-number | max | window | 13 | 0 | 0 | 13 | 0 |
| full | link-wrong-number | max | gamma | 14 | 8 | 0 | 6 | 0 |
| full | link-wrong-number | composite | invert | 2 | 2 | 0 | 0 | 0 |
| full | link-wrong-number | composite | window | 25 | 0 | 24 | 1 | 0 |
| full | link-wrong-number | composite | gamma | 3 | 0 | 2 | 1 | 0 |
| full | link-truncated | max | before map | 5 | 5 | 0 | 0 | 0 |
| full | link-truncated | max | identity | 5 | 5 | 0 | 0 | 0 |
| full | link-truncated | max | invert | 5 | 5 | 0 | 0 | 0 |
| full | link-truncated | max | gamma | 4 | 4 | 0 | 0 | 0 |
| full | link-truncated | mean | before map | 3 | 3 | 0 | 0 | 0 |
| full | link-truncated | mean | identity | 3 | 3 | 0 | 0 | 0 |
| full | link-truncated | mean | invert | 3 | 3 | 0 | 0 | 0 |
| full | link-truncated | mean | gamma | 3 | 3 | 0 | 0 | 0 |
| full | link-truncated | composite | invert | 8 | 8 | 0 | 0 | 0 |
| full | link-truncated | composite | window | 5 | 0 | 4 | 1 | 0 |
| full | link-bad-last | max | before map | 7 | 7 | 0 | 0 | 0 |
| full | link-bad-last | max | identity | 7 | 7 | 0 | 0 | 0 |
| full | link-bad-last | max | invert | 7 | 7 | 0 | 0 | 0 |
| full | link-bad-last | max | window | 3 | 0 | 0 | 3 | 0 |
| full | link-bad-last | max | gamma | 7 | 7 | 0 | 0 | 0 |
| full | link-bad-last | mean | before map | 8 | 8 | 0 | 0 | 0 |
| full | link-bad-last | mean | identity | 8 | 8 | 0 | 0 | 0 |
| full | link-bad-last | mean | invert | 8 | 8 | 0 | 0 | 0 |
| full | link-bad-last | mean | gamma | 8 | 8 | 0 | 0 | 0 |
| full | link-bad-last | composite | invert | 3 | 3 | 0 | 0 | 0 |

Under the maps the causes add up to validity 1517, lookup 676, index 1537 and position 84 pixels.

## Summary by map

| Configuration | Map | Rows passed | Lowest share | Where | Rows passed, round-first twin | Lowest share, round-first twin |
|---|---|---|---|---|---|---|
| ci | before map | 71 of 71 | 99.61 % | wires-c composite | 71 of 71 | 99.61 % |
| ci | identity | 71 of 71 | 99.61 % | wires-c composite | 71 of 71 | 99.61 % |
| ci | invert | 71 of 71 | 99.61 % | wires-c composite | 71 of 71 | 99.61 % |
| ci | window | 71 of 71 | 99.22 % | wires-c max | 46 of 71 | 93.75 % |
| ci | gamma | 71 of 71 | 99.61 % | wires-b max | 68 of 71 | 98.44 % |
| full | before map | 71 of 71 | 99.98 % | early-stop composite | 71 of 71 | 99.98 % |
| full | identity | 71 of 71 | 99.98 % | early-stop composite | 71 of 71 | 99.98 % |
| full | invert | 71 of 71 | 99.98 % | early-stop composite | 71 of 71 | 99.98 % |
| full | window | 71 of 71 | 99.78 % | wires-b max | 67 of 71 | 98.68 % |
| full | gamma | 71 of 71 | 99.89 % | wires-b max | 71 of 71 | 99.62 % |

Result: 142 passed, 0 missed.

The largest difference is the one before the map. Every pixel more than one level from the twin is counted under one cause. Validity means that a sample along the ray is valid in the model and not in the twin, or the reverse, which happens at the edge of the volume and at the z test. Lookup means that a composite sample reads the opacity entry next to the twin's, because the two sample values lie on either side of an integer. Index means that the pixel comes within one level once the model's own result, before it is rounded to the map index, is read through the map as the twin reads it, so the miss lies in the index that the model hands to the map. Position covers the rest, where the model's samples themselves differ from the twin's, mostly where a sample position accurate to 1/256 of a beam meets a steep intensity edge.

The gate compares the model with its twin only. Agreement of the RTL with the model is checked by the testbenches against expect.hex and is not part of this record.
