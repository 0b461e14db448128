# SPARE CELLS
# The groups that both levels insert after the first global placement. The delay cell
# stays barred to repair. A group holds one because a metal change can mend hold on a
# changed net only with a delay cell that is already placed.
export SPARE_GROUP          = SDFHx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 \
                              AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 1 \
                              INVx1_ASAP7_75t_R 3 BUFx4_ASAP7_75t_R 1 HB1xp67_ASAP7_75t_R 1
export SPARE_TIE_CELLS      = TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
export SPARE_REACH          = 20
export SPARE_CLOCK          = core_clk
export SPARE_SCAN_ENABLE    = scan_en
