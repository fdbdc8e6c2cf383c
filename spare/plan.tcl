# spare cells of release 2.1, read by the spare stage and by the spare-cell checks
# the mix of one cluster: master and count
set spare_mix {
  SDFHx1_ASAP7_75t_L   4
  INVx1_ASAP7_75t_L    2
  INVx2_ASAP7_75t_L    1
  BUFx4_ASAP7_75t_L    1
  NAND2x1_ASAP7_75t_L  2
  NOR2x1_ASAP7_75t_L   2
  AND2x2_ASAP7_75t_L   1
  OR2x2_ASAP7_75t_L    1
  NAND3x1_ASAP7_75t_L  1
  AOI21x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L  1
  AO22x1_ASAP7_75t_L   2
  XOR2x1_ASAP7_75t_L   1
  XNOR2x1_ASAP7_75t_L  1
}

# units: name, instance prefixes of its registers, and its clusters, which are spread over the unit's
# registers by k-medians and named by a letter after the unit; a cluster's flops take the clock of the
# register that anchors it
set spare_clusters {
  engine0   {g_engine[0].}                                      10
  engine1   {g_engine[1].}                                      10
  engine2   {g_engine[2].}                                      10
  reorder   {u_reorder_manager. u_follower_table.}               6
  pool      {u_descriptor_pool.}                                 4
  master    {u_axi_write_master.}                                3
  delivery  {u_delivery.}                                        2
  ingress   {u_ingress_back. u_dispatcher.}                      2
  front     {u_ingress_front.}                                   1
}

# tie cell and the most inputs that one tie drives
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_fanout 12

# rows that a cluster spans before legalisation
set spare_rows 4

# rounds of k-medians
set spare_rounds 15
