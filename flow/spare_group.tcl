# Cells of one spare group, by kind; the tie drives every input of the group
set spare_group_cells {
    flop SDFHx1_ASAP7_75t_R
    tie  TIELOx1_ASAP7_75t_R
    inv0 INVx2_ASAP7_75t_R
    inv1 INVx2_ASAP7_75t_R
    and2 AND2x2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    ao21 AO21x1_ASAP7_75t_R
    oa21 OA21x2_ASAP7_75t_R
    buf  BUFx4_ASAP7_75t_R
}

# the first four share the lower row, the rest the upper one
set spare_lower_kinds {flop tie inv0 inv1}
