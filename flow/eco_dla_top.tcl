# Top level ECO settings

# Spare cells
# Clusters of thirteen logic cells stand on a 40 x 20 um grid over the
# strip's rows, and more go where a logic cell would be over 30 um from
# one, such as the row of port buffers above the partitions.
set spare_prefix spare
set spare_reach 30.0
set spare_pitch {40.0 20.0}
set spare_mix {
  NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1 DFFHQNx1_ASAP7_75t_R 1
}

# Timing ECO
# Rounds mend hold and limits only, and every cell of the release stays
# where it is. Asking the worst setup paths for more, as the full build
# does, resized 780 cells of the release in a trial.
set eco_raise_setup 0
set eco_hold_cells 1
