# =============================================================================
# settings_compact.tcl : layout settings of the compact derivative
# =============================================================================
source flow/settings.tcl

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The outline comes from 70% starting utilization with the spare cells counted.
# The channels in front of the memory pins narrow from 12 to 9.72 um, so most
# of the lost width comes from the channels, which are the sparsest zones of
# the base's placement, and not from the filter zone.
set utilization     0.70
set frozen_core     {299.808 186.84}
set pin_channel     9.72

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# One cluster builds a small cone and its register in metal alone. Two tie
# cells hold every input low, one for each row of the cluster.
set spare_rows {
  {SDFHx1_ASAP7_75t_L XOR2x2_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
  {NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L
   INVx1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L BUFx2_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
}

# Clusters planned for the outline: the regular grid's points on free rows and
# those in the channels, as the first spare stage on this outline counted them
set spare_cluster_count 145

# Grid pitch in x and y, the channels' spacing along their length, and the
# reach that every row must have to a cluster (Manhattan distance)
set spare_pitch     {21.6 16.2}
set spare_channel_step 30.0
set spare_reach     25.0
set spare_count_min 1400

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set placement_density  0.78
