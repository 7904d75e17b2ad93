# I/O timing of pnr-seed1

Written by tools/io_timing.py from the routed run `build/pnr-seed1` of the release run (commit 3c24fef, place and route stamp 4228f530751bbe9c), from its pnr.log, report.json and routed.json.gz. Routes are nextpnr's routed delays. PIO and IOLOGIC cell delays are the minimum and maximum of the Trellis speed-7 database, and every path starts at the clock source (PLL output or clock pad).

nextpnr gives every sink of a global clock network a routed delay of 0.000 ns, so a clock arrival below is the delay up to the global buffer only. The skew of the global network itself is not in these figures.

## Link

| Lane | IDDRX1F | Delay line | Pad to D route (ns) | Pad to D with PIO (ns) | Clock pad to CLK route (ns) | Clock pad to CLK with PIO (ns) | D minus CLK (ns) |
|---|---|---|---|---|---|---|---|
| link_data[0] | link_data[0]$tr_io$IOL | link_data[0]$tr_io$IOL (packed) | 0.150 | 0.615 to 0.617 | 0.250 | 0.715 to 0.717 | -0.100 |
| link_data[1] | link_data[1]$tr_io$IOL | link_data[1]$tr_io$IOL (packed) | 0.150 | 0.615 to 0.617 | 0.250 | 0.715 to 0.717 | -0.100 |
| link_data[2] | link_data[2]$tr_io$IOL | link_data[2]$tr_io$IOL (packed) | 0.150 | 0.615 to 0.617 | 0.250 | 0.715 to 0.717 | -0.100 |
| link_data[3] | link_data[3]$tr_io$IOL | link_data[3]$tr_io$IOL (packed) | 0.150 | 0.615 to 0.617 | 0.250 | 0.715 to 0.717 | -0.100 |

The lane clock reaches the IDDRX1F cells from link_clk pad through $gbuf$link_clk$TRELLIS_IO_IN. The delay of the clock buffer itself, and of any DELAYG taps, is not in the routed figures.

## SDRAM

| Pins | Count | Clock at IOLOGIC (ns) | IOLOGIC to pad route (ns) | Clock edge to pad (ns) | Latest fabric arrival at TXDATA (ns) |
|---|---|---|---|---|---|
| sdram_clk (ODDRX1F, D0 = 0, D1 = 1) | 1 | 0.150 | 0.100 | 3.014 to 3.548 | constant |
| command, address and DQM | 22 | 0.150 | 0.100 | 3.014 to 3.548 | 4.936 |
| DQ write data | 16 | 0.150 | 0.100 | 3.014 to 3.548 | 2.393 |

Every SDRAM output register is clocked from clocks.pll_a.CLKOP. The largest clock arrival difference between them (tSKEW_IO) is 0.000 ns. Launches into TXDATA are timed against the 10.000 ns clk_sdram period.

| Path | Routed figure (ns) | With PIO cell (ns) | From |
|---|---|---|---|
| DQ output enable to the 16 tristate controls (tOE_ROUTE) | 1.827 to 3.685 | 3.985 to 6.468 | sdram.phy.dq_enable_TRELLIS_FF_Q |
| DQ pad to IDDRX1F (tIN) | 1.006 to 1.105 | | PIO and routed PADDI |

## Video

| Pins | Count | Clock at IOLOGIC (ns) | IOLOGIC to pad route (ns) | Clock edge to pad (ns) | Latest fabric arrival at TXDATA (ns) |
|---|---|---|---|---|---|
| vid_clk (ODDRX1F, D0 = 0, D1 = 1) | 1 | 0.150 | 0.100 | 3.014 to 3.548 | constant |
| vid_rgb | 24 | 0.150 | 0.100 | 3.014 to 3.548 | 2.858 |
| vid_hs, vid_vs, vid_de | 3 | 0.150 | 0.100 | 3.014 to 3.548 | 3.647 |

Every video output register is clocked from clocks.pll_b.CLKOP. The largest clock arrival difference between them is 0.000 ns. Launches into TXDATA are timed against the 13.468 ns clk_pixel period.

## Quad-SPI

| Pin | Synchroniser | Pad to register, routed (ns) | With PIO (ns) |
|---|---|---|---|
| qspi_sclk | host.port.pin_sync.q_meta_TRELLIS_FF_Q_3 | 2.168 | 3.124 to 3.223 |
| qspi_cs_n | host.port.pin_sync.q_meta_TRELLIS_FF_Q_4 | 1.902 to 1.934 | 2.858 to 2.989 |
| qspi_io[0] | host.port.pin_sync.q_meta_TRELLIS_FF_Q_2 | 2.571 | 3.527 to 3.626 |
| qspi_io[1] | host.port.pin_sync.q_meta_TRELLIS_FF_Q_1 | 2.336 | 3.292 to 3.391 |
| qspi_io[2] | host.port.pin_sync.q_meta_TRELLIS_FF_Q | 2.885 | 3.841 to 3.940 |
| qspi_io[3] | host.port.pin_sync.q_meta_TRELLIS_FF_Q_5 | 1.854 | 2.810 to 2.909 |

| Pin | Launch register | Clock to pad input, routed (ns) | With PIO (ns) | Output enable, routed (ns) | With PIO (ns) |
|---|---|---|---|---|---|
| qspi_io[0] | host.port.shift_out_TRELLIS_FF_Q | 5.511 to 5.592 | 7.414 to 8.025 | 4.881 to 4.994 | 7.039 to 7.777 |
| qspi_io[1] | host.port.shift_out_TRELLIS_FF_Q_1 | 5.535 to 5.616 | 7.438 to 8.049 | 4.746 to 4.859 | 6.904 to 7.642 |
| qspi_io[2] | host.port.shift_out_TRELLIS_FF_Q_2 | 5.618 to 5.699 | 7.521 to 8.132 | 4.984 to 5.097 | 7.142 to 7.880 |
| qspi_io[3] | host.port.shift_out_TRELLIS_FF_Q_3 | 5.855 to 5.936 | 7.758 to 8.369 | 5.298 to 5.411 | 7.456 to 8.194 |

## Figures for the budgets

| Figure | Minimum (ns) | Maximum (ns) |
|---|---|---|
| link data minus clock | -0.100 | -0.100 |
| sdram tSKEW_IO | 0.000 | 0.000 |
| sdram tOE_ROUTE | 1.827 | 3.685 |
| sdram tIN | 1.006 | 1.105 |
| sdram clock edge to pad, sdram_clk | 3.014 | 3.548 |
| sdram clock edge to pad, command and data | 3.014 | 3.548 |
| sdram latest fabric arrival at an output register | 4.936 | 4.936 |
| video clock arrival difference | 0.000 | 0.000 |
| video clock edge to pad, vid_clk | 3.014 | 3.548 |
| video clock edge to pad, data and syncs | 3.014 | 3.548 |
| video latest fabric arrival at an output register | 3.647 | 3.647 |
| qspi pad to synchroniser | 2.810 | 3.940 |
| qspi clock edge to IO pad | 7.414 | 8.369 |
| qspi clock edge to IO driven | 6.904 | 8.194 |
