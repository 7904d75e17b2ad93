# I/O timing of pnr-seed1

Written by tools/io_timing.py from the routed run `build/pnr-seed1` (commit c35b1ce, place and route stamp cf3e746d9d3bb723), from its pnr.log, report.json and routed.json.gz. Routes are nextpnr's routed delays. PIO and IOLOGIC cell delays are the minimum and maximum of the Trellis speed-7 database, and every path starts at the clock source (PLL output or clock pad).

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
| command, address and DQM | 22 | 0.150 | 0.100 | 3.014 to 3.548 | 6.275 |
| DQ write data | 16 | 0.150 | 0.100 | 3.014 to 3.548 | 2.930 |

Every SDRAM output register is clocked from clocks.pll_a.CLKOP. Launches into TXDATA are timed against the 10.000 ns clk_sdram period.

| Path | Routed figure (ns) | With PIO cell (ns) | From |
|---|---|---|---|
| DQ output enable to the 16 tristate controls | 2.799 to 5.132 | 4.957 to 7.915 | sdram.phy.dq_enable_TRELLIS_FF_Q |
| DQ pad to IDDRX1F | 1.006 to 1.105 | | PIO and routed PADDI |

## Video

| Pins | Count | Clock at IOLOGIC (ns) | IOLOGIC to pad route (ns) | Clock edge to pad (ns) | Latest fabric arrival at TXDATA (ns) |
|---|---|---|---|---|---|
| vid_clk (ODDRX1F, D0 = 0, D1 = 1) | 1 | 0.150 | 0.100 | 3.014 to 3.548 | constant |
| vid_rgb | 24 | 0.150 | 0.100 | 3.014 to 3.548 | 2.790 |
| vid_hs, vid_vs, vid_de | 3 | 0.150 | 0.100 | 3.014 to 3.548 | 1.995 |

Every video output register is clocked from clocks.pll_b.CLKOP. Launches into TXDATA are timed against the 13.468 ns clk_pixel period.

## Quad-SPI

| Pin | Synchroniser | Pad to register, routed (ns) | With PIO (ns) |
|---|---|---|---|
| qspi_sclk | host.port.pin_sync.q_meta_TRELLIS_FF_Q_1 | 4.810 | 5.766 to 5.865 |
| qspi_cs_n | host.port.pin_sync.q_meta_TRELLIS_FF_Q_3 | 3.845 to 3.877 | 4.801 to 4.932 |
| qspi_io[0] | host.port.pin_sync.q_meta_TRELLIS_FF_Q_5 | 4.372 | 5.328 to 5.427 |
| qspi_io[1] | host.port.pin_sync.q_meta_TRELLIS_FF_Q_4 | 4.603 | 5.559 to 5.658 |
| qspi_io[2] | host.port.pin_sync.q_meta_TRELLIS_FF_Q_2 | 4.428 | 5.384 to 5.483 |
| qspi_io[3] | host.port.pin_sync.q_meta_TRELLIS_FF_Q | 4.449 | 5.405 to 5.504 |

| Pins | Count | Clock at IOLOGIC (ns) | IOLOGIC to pad route (ns) | Clock edge to pad (ns) | Latest fabric arrival at TXDATA (ns) |
|---|---|---|---|---|---|
| qspi_io (ODDRX1F, D0 = D1) | 4 | 0.150 | 0.100 | 3.014 to 3.548 | 9.112 |

The IO output registers and the synchronisers hang on one clock network (clk_ctrl, from clocks.pll_a.CLKOS2). tIO_OUT starts at the clock pin of the output registers, as tIO_EN and the synchroniser arrivals start at the clock pins of theirs, so the clock route shown, common to all of them, is left out.

| Pin | Enable register | Output enable, routed (ns) | With PIO (ns) |
|---|---|---|---|
| qspi_io[0] | host.port.io_oe_TRELLIS_FF_Q | 7.316 to 7.429 | 9.474 to 10.212 |
| qspi_io[1] | host.port.io_oe_TRELLIS_FF_Q | 6.740 to 6.853 | 8.898 to 9.636 |
| qspi_io[2] | host.port.io_oe_TRELLIS_FF_Q | 7.127 to 7.240 | 9.285 to 10.023 |
| qspi_io[3] | host.port.io_oe_TRELLIS_FF_Q | 6.231 to 6.344 | 8.389 to 9.127 |

## Budgets

### Quad-SPI port (doc/interface.rst, Host timing)

| Symbol | Value | Source |
|---|---|---|
| tSCK | 100 ns | SCLK period (specified) |
| tSCLK_HIGH | 45 ns | SCLK high time (specified) |
| tSCLK_LOW | 45 ns | SCLK low time (specified) |
| tCSW | 100 ns | CS# high between frames (specified) |
| tCTRL | 20.00 ns | clk_ctrl period (constraint) |
| tSCLK_IN | 5.77 to 5.86 ns | SCLK pad to its synchronizer (routed) |
| tCS_IN | 4.80 to 4.93 ns | CS# pad to its synchronizer (routed) |
| tIO_IN | 5.33 to 5.66 ns | IO pads to their synchronizers (routed) |
| tIO_OUT | 2.86 to 3.40 ns | IOLOGIC clock to read data at the IO pads (routed) |
| tIO_EN | 8.39 to 10.21 ns | clk_ctrl edge to IO driven, from io_oe (routed) |
| tH_FF | 0.27 ns | synchronizer hold, with no setup time (Trellis database) |
| tV_HOST | 0 to 10 ns | host IO change or release after its SCLK falling edge (assumed) |
| tSU_HOST | 5.0 ns | host input setup at its SCLK rising edge (assumed) |
| tH_HOST | 2.0 ns | host input hold at its SCLK rising edge (assumed) |
| tPCB | 1.0 ns | each trace between host and port (assumed) |
| tPCB_SKEW | 0.5 ns | trace mismatch between SCLK and any IO line (assumed) |

| Check | Arithmetic | Margin | Result |
|---|---|---|---|
| IO setup | tSCLK_IN(min) - tCTRL - (-tSCLK_LOW + tV_HOST(max) + tPCB_SKEW + tIO_IN(max)) | 14.6 ns | pass |
| IO hold | tSCLK_HIGH + tV_HOST(min) - tPCB_SKEW + tIO_IN(min) - (tSCLK_IN(max) + tCTRL + tH_FF) | 23.7 ns | pass |
| Read setup | tSCK - (tSCLK_IN(max) + 3 x tCTRL + tIO_OUT(max)) - 2 x tPCB - tSU_HOST | 23.7 ns | pass |
| Read setup, late flop | tSCK - (tSCLK_IN(max) + 4 x tCTRL + tIO_OUT(max)) - 2 x tPCB - tSU_HOST | 3.7 ns | pass |
| Read hold | tSCLK_IN(min) + 2 x tCTRL + tIO_OUT(min) + 2 x tPCB - tH_HOST | 48.6 ns | pass |
| Enable setup | tSCK + tSCLK_LOW - (tSCLK_IN(max) + 3 x tCTRL + tIO_EN(max)) - 2 x tPCB - tSU_HOST | 61.9 ns | pass |
| Enable setup, late flop | tSCK + tSCLK_LOW - (tSCLK_IN(max) + 4 x tCTRL + tIO_EN(max)) - 2 x tPCB - tSU_HOST | 41.9 ns | pass |
| Turnaround | tSCLK_IN(min) + 2 x tCTRL + tIO_EN(min) - tV_HOST(max) | 44.2 ns | pass |
| Release | tCSW - (tCS_IN(max) + 3 x tCTRL + tIO_EN(max)) | 24.9 ns | pass |
| Release, late flop | tCSW - (tCS_IN(max) + 4 x tCTRL + tIO_EN(max)) | 4.9 ns | pass |

### SDRAM (doc/sdram.rst, External timing budget)

| Symbol | Value | Source |
|---|---|---|
| tCK | 10.00 ns | clk_sdram period (constraint) |
| tCO | 2.5 to 4.5 ns | IOLOGIC output register to pad, LVCMOS33 (assumed) |
| tCO_ROUTED | 2.86 to 3.40 ns | IOLOGIC clock to pad on every SDRAM pin (routed) |
| tIN | 0.8 to 1.5 ns | pad to IDDRX1F input (assumed) |
| tIN_ROUTED | 1.01 to 1.10 ns | DQ pads to their IDDRX1F (routed) |
| tPCB | 0.3 ns | each trace (assumed) |
| tPCB_SKEW | 0.1 ns | trace mismatch between sdram_clk and any other line (assumed) |
| tOUTSKEW | 0.4 ns | tCO difference between two pins of one bank (assumed) |
| tDCD | 0.3 ns | duty-cycle error of the forwarded clock (assumed) |
| tSU | 0.5 ns | IDDRX1F input setup (assumed) |
| tH | 0.5 ns | IDDRX1F input hold (assumed) |
| tEN | 4.0 ns | output enable to driven pad (assumed) |
| tGSKEW | 0.3 ns | skew of the clk_sdram global network across the SDRAM IOLOGIC cells (assumed) |
| tSKEW_IO | 0.00 ns | largest clock arrival difference between the SDRAM IOLOGIC cells (routed) |
| tOE_ROUTE | 2.80 to 5.13 ns | dq_enable clock to the 16 DQ tristate controls (routed) |
| tFABRIC_OUT | 6.28 ns | latest fabric arrival at an SDRAM output register (routed) |
| tIS | 1.5 ns | command, address and data setup at the SDRAM (assumed) |
| tIH | 0.8 ns | command, address and data hold at the SDRAM (assumed) |
| tAC | 6.0 ns | read data valid after the SDRAM clock at CAS latency 2 (assumed) |
| tOH | 2.5 ns | read data hold after the SDRAM clock (assumed) |

| Check | Arithmetic | Margin | Result |
|---|---|---|---|
| Output setup | tCK/2 - tOUTSKEW - tDCD - tPCB_SKEW - tSKEW_IO - tGSKEW - tIS | 2.40 ns | pass |
| Output hold | tCK/2 - tOUTSKEW - tDCD - tPCB_SKEW - tSKEW_IO - tGSKEW - tIH | 3.10 ns | pass |
| DQ enable | 1.5 x tCK - tOE_ROUTE(max) - tEN - tPCB - tSKEW_IO - tGSKEW - tIS | 3.77 ns | pass |
| Read setup | 3 x tCK - (tCK/2 + tCO(max) + tCK + tAC + 2 x tPCB + tIN(max)) - tSU - tSKEW_IO - tGSKEW | 1.60 ns | pass |
| Read hold | tCK/2 + tCO(min) + 2 x tCK + tOH + 2 x tPCB + tIN(min) - 3 x tCK - tH - tSKEW_IO - tGSKEW | 0.60 ns | pass |
| tCO bounds | min(tCO_ROUTED(min) - tCO(min), tCO(max) - tCO_ROUTED(max)) | 0.36 ns | pass |
| tIN bounds | min(tIN_ROUTED(min) - tIN(min), tIN(max) - tIN_ROUTED(max)) | 0.21 ns | pass |

### Link capture (doc/link.rst, Budget)

| Symbol | Value | Source |
|---|---|---|
| T | 5.000 ns | bit time, half the link_clk period (constraint) |
| s | 0.50 ns | transmitter clock-to-data skew (assumed) |
| j | 0.15 ns | transmitter jitter, half of 0.3 ns peak to peak (assumed) |
| b | 0.10 ns | skew between pairs on the board (assumed) |
| t_su | 0.353 ns | IDDRX1F setup, DI against the rising CLK edge (Trellis database) |
| t_h | 0.215 ns | IDDRX1F hold, DI against the rising CLK edge (Trellis database) |
| t_dly | 0.975 ns | DELAYG in SCLK_CENTERED, 39 taps of 25 ps (assumed) |
| t_clk | 0.715 to 0.717 ns | link_clk pad, its PIO and the route to the primary clock buffer (routed) |
| t_pad | 0.615 to 0.617 ns | each data pad, its PIO and the route to its IDDRX1F, DELAYG excluded (routed) |

| Check | Arithmetic | Margin | Result |
|---|---|---|---|
| Setup | T/2 - s - j - b - t_su + t_clk(min) - t_pad(max) - t_dly | 0.520 ns | pass |
| Hold | T/2 - s - j - b - t_h - t_clk(max) + t_pad(min) + t_dly | 2.408 ns | pass |

### Video output (doc/video.rst, Output timing)

| Symbol | Value | Source |
|---|---|---|
| tPIX | 13.47 ns | clk_pixel period (constraint) |
| tCO | 2.86 to 3.40 ns | IOLOGIC clock to pad on every video pin (routed) |
| tOUTSKEW | 0.4 ns | tCO difference between two pins of the top bank (assumed) |
| tGSKEW | 0.3 ns | skew of the clk_pixel global network across the video IOLOGIC cells (assumed) |
| tSKEW_IO | 0.00 ns | largest clock arrival difference between the 28 video IOLOGIC cells (routed) |
| tDCD | 0.3 ns | duty-cycle error of the forwarded clock (assumed) |
| tPCB | 0.2 ns | trace mismatch between vid_clk and any data or sync line (assumed) |
| tSU_RX | 2.0 ns | receiver setup (assumed) |
| tH_RX | 1.0 ns | receiver hold (assumed) |
| tFABRIC_OUT | 2.79 ns | latest fabric arrival at a video output register (routed) |

| Check | Arithmetic | Margin | Result |
|---|---|---|---|
| Setup | tPIX/2 - tOUTSKEW - tSKEW_IO - tGSKEW - tDCD - tPCB - tSU_RX | 3.5 ns | pass |
| Hold | tPIX/2 - tOUTSKEW - tSKEW_IO - tGSKEW - tDCD - tPCB - tH_RX | 4.5 ns | pass |

## Documents

The budget sections of interface.rst, sdram.rst, link.rst, video.rst in `doc` were compared with this run: 76 of 76 comparisons pass.


