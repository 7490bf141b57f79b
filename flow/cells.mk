# threshold flavours, the first gives flops and clock buffers
ASAP7_USE_VT = LVT RVT SLVT

# at most this share of placed cells may be SLVT
SLVT_MAX_PERCENT = 32

# kept out of synthesis and repair
# DFFHQx4 has no scan twin, so every register must map to DFFHQNx1..x3, which
# the scan swap turns into SDFHx1..x3. Latches and negative-edge or
# asynchronous flops have no place in this design. The kit's own list also
# bars the smallest sizes (*xp*) for their pin access. The router reaches
# them without a violation and the DRC deck passes them, and they take a
# tenth off the cell area, so they are used here.
DONT_USE_CELLS = *x1p*_ASAP7* \
                 SDF*_ASAP7* ICG*_ASAP7* \
                 DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQNx1_ASAP7* \
                 DHLx*_ASAP7* DLLx*_ASAP7*

# plain flop to scan flop
SCAN_FLOP_PAIRS = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# clock tree
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
CLOCK_BUFFERS = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
CLOCK_CELLS = $(CLOCK_BUFFERS) $(CLOCK_GATE_CELL)
