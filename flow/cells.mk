# threshold flavours, the first gives flops and clock buffers
ASAP7_USE_VT = LVT RVT SLVT

# at most this share of placed cells may be SLVT
SLVT_MAX_PERCENT = 32

# kept out of synthesis and repair
# The kit's own list comes first, as it stands in the kit: the smallest sizes
# (*x1p*, *xp*) for their pin access, and the scan flops and clock gates,
# which only the scan swap and the clock gating place. The project adds to
# it: DFFHQx4 has no scan twin, so every register must map to
# DFFHQNx1..x3, which the scan swap turns into SDFHx1..x3, and latches and
# negative-edge or asynchronous flops have no place in this design.
# flow/platform.py stops if a pattern of the kit's list is missing here.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                 DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQNx1_ASAP7* \
                 DHLx*_ASAP7* DLLx*_ASAP7*

# plain flop to scan flop
SCAN_FLOP_PAIRS = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# clock tree
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
CLOCK_BUFFERS = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
CLOCK_CELLS = $(CLOCK_BUFFERS) $(CLOCK_GATE_CELL)
