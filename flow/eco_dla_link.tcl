# Link partition ECO settings

# Spare cells
# Clusters of thirteen logic cells stand on an 18 x 16 um grid over the
# core, five by three, which leaves every logic cell within 15 um of one.
set spare_prefix spare
set spare_reach 15.0
set spare_pitch {18.0 16.0}
set spare_mix {
  NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1 DFFHQNx1_ASAP7_75t_R 1
}

# Timing ECO
# Every cell of the release stays where it is.
set eco_hold_cells 1
