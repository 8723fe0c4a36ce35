# Cell lists for the ASAP7 7.5-track library. Names without a Vt suffix match
# every flavour, names with _L are the primary flavour (LVT).

# small cells the platform keeps out of every stage for pin access
SMALL_CELLS = A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211xp5 AOI21xp33 AOI21xp5 AOI221xp5 \
	AOI222xp33 AOI22xp33 AOI22xp5 AOI311xp33 AOI31xp33 AOI31xp67 AOI321xp33 \
	AOI322xp5 AOI32xp33 AOI331xp33 AOI332xp33 AOI333xp33 AOI33xp33 INVxp33 \
	INVxp67 O2A1O1Ixp33 O2A1O1Ixp5 OAI211xp5 OAI21xp33 OAI21xp5 OAI221xp5 \
	OAI222xp33 OAI22xp33 OAI22xp5 OAI311xp33 OAI31xp33 OAI31xp67 OAI321xp33 \
	OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33 OAI333xp33 OAI33xp33 HAxp5 \
	MAJIxp5 NAND2x1p5 NAND2xp33 NAND2xp5 NAND2xp67 NAND3xp33 NAND4xp25 \
	NAND4xp75 NAND5xp2 NOR2x1p5 NOR2xp33 NOR2xp67 NOR3xp33 NOR4xp25 NOR4xp75 \
	NOR5xp2 XNOR2xp5 XOR2xp5
BARRED_SMALL = $(SMALL_CELLS:%=%_ASAP7*)

# flip-flops that have no scan twin
NO_SCAN_TWIN = DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# hold buffers
HOLD_CELLS = HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*

# synthesis
# Scan flip-flops are swapped in after synthesis and the clock gates are
# instantiated, so neither may be inferred.
SYNTH_DONT_USE = $(BARRED_SMALL) $(HOLD_CELLS) $(NO_SCAN_TWIN) SDF* ICG*

# floorplan and placement repair
# The swapped scan flip-flops stay free so that repair can size them.
REPAIR_DONT_USE = $(BARRED_SMALL) $(HOLD_CELLS) $(NO_SCAN_TWIN) ICG*

# hold fixing, after the clock tree
HOLD_DONT_USE = $(BARRED_SMALL) $(NO_SCAN_TWIN) ICG*

# port buffers
PORT_BUFFER = BUFx4_ASAP7_75t_L

# clock tree
CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L

# physical cells
TAP_CELL = TAPCELL_ASAP7_75t_L
TIE_HIGH = TIEHIx1_ASAP7_75t_L H
TIE_LOW = TIELOx1_ASAP7_75t_L L
FILL = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L \
	DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
