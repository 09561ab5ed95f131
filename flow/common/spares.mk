# spare pool of both levels
# Every register lies within 22 um of an island's centre by Manhattan
# distance when the islands are placed, which leaves 3 um of the 25 um reach
# for the island's own width and for registers that move later. The kit has no two-input multiplexer, so AOI22 with a
# spare inverter serves as one.
export SPARE_REACH = 22
export SPARE_KEEP = 22
export SPARE_HALO = 3
export SPARE_CLOCK = clk
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_KINDS = inv_a=INVx1_ASAP7_75t_R inv_b=INVx1_ASAP7_75t_R nand2=NAND2x1_ASAP7_75t_R \
  nor2=NOR2x1_ASAP7_75t_R aoi21=AOI21x1_ASAP7_75t_R oai21=OAI21x1_ASAP7_75t_R xor2=XOR2x1_ASAP7_75t_R \
  aoi22=AOI22x1_ASAP7_75t_R buf_s=BUFx2_ASAP7_75t_R buf_l=BUFx4_ASAP7_75t_R hold=HB4xp67_ASAP7_75t_R \
  tiehi=TIEHIx1_ASAP7_75t_L flop=SDFHx1_ASAP7_75t_L
SPARE_SETTINGS = SPARE_REACH SPARE_KEEP SPARE_HALO SPARE_CLOCK SPARE_TIE SPARE_KINDS
