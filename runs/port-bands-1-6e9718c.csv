# written by scripts/tile_budgets.py --table
tile,port,group,share_ps,budget_ps
u_tile_n0,ctl_busy,PORT_OUT_PS,181.9,556
u_tile_n0,ctl_done,PORT_OUT_PS,140.5,556
u_tile_n0,ctl_error,PORT_OUT_PS,166.5,556
u_tile_n0,ctl_length,PORT_OUT_PS,175.1,556
u_tile_n0,ctl_start,PORT_IN_PS,377.2,600
u_tile_n0,ctx_init_addr,SPINE_IN_PS,366.6,780
u_tile_n0,ctx_init_data,SPINE_IN_PS,334.4,780
u_tile_n0,ctx_init_valid,SPINE_IN_PS,364.0,780
u_tile_n0,rst_n,SPINE_IN_PS,507.0,780
u_tile_n0,scan_in,SPINE_IN_PS,252.1,780
u_tile_n0,sub_bytes,SPINE_OUT_PS,261.4,850
u_tile_n0,sub_data,SPINE_OUT_PS,296.2,850
u_tile_n0,sub_last,SPINE_OUT_PS,272.2,850
u_tile_n0,sub_ready,PORT_IN_PS,278.0,600
u_tile_n0,sub_valid,SPINE_OUT_PS,553.4,850
u_tile_n0,syn_data,SPINE_IN_PS,261.6,780
u_tile_n0,syn_ready,SPINE_OUT_PS,467.4,850
u_tile_n0,syn_valid,SPINE_IN_PS,233.7,780
u_tile_n1,ctl_busy,PORT_OUT_PS,180.7,556
u_tile_n1,ctl_done,PORT_OUT_PS,139.4,556
u_tile_n1,ctl_error,PORT_OUT_PS,144.7,556
u_tile_n1,ctl_length,PORT_OUT_PS,166.7,556
u_tile_n1,ctl_start,PORT_IN_PS,307.9,600
u_tile_n1,ctx_init_addr,SPINE_IN_PS,340.4,780
u_tile_n1,ctx_init_data,SPINE_IN_PS,377.1,780
u_tile_n1,ctx_init_valid,SPINE_IN_PS,292.0,780
u_tile_n1,rst_n,SPINE_IN_PS,359.4,780
u_tile_n1,scan_in,SPINE_IN_PS,241.7,780
u_tile_n1,sub_bytes,SPINE_OUT_PS,230.2,850
u_tile_n1,sub_data,SPINE_OUT_PS,268.0,850
u_tile_n1,sub_last,SPINE_OUT_PS,225.1,850
u_tile_n1,sub_ready,PORT_IN_PS,227.6,600
u_tile_n1,sub_valid,SPINE_OUT_PS,603.8,850
u_tile_n1,syn_data,SPINE_IN_PS,264.0,780
u_tile_n1,syn_ready,SPINE_OUT_PS,580.5,850
u_tile_n1,syn_valid,SPINE_IN_PS,191.8,780
u_tile_n2,ctl_busy,PORT_OUT_PS,226.2,556
u_tile_n2,ctl_done,PORT_OUT_PS,152.1,556
u_tile_n2,ctl_error,PORT_OUT_PS,144.2,556
u_tile_n2,ctl_length,PORT_OUT_PS,168.5,556
u_tile_n2,ctl_start,PORT_IN_PS,306.8,600
u_tile_n2,ctx_init_addr,SPINE_IN_PS,368.1,780
u_tile_n2,ctx_init_data,SPINE_IN_PS,295.8,780
u_tile_n2,ctx_init_valid,SPINE_IN_PS,228.9,780
u_tile_n2,rst_n,SPINE_IN_PS,316.0,780
u_tile_n2,scan_in,SPINE_IN_PS,252.4,780
u_tile_n2,sub_bytes,SPINE_OUT_PS,400.8,850
u_tile_n2,sub_data,SPINE_OUT_PS,476.7,850
u_tile_n2,sub_last,SPINE_OUT_PS,406.4,850
u_tile_n2,sub_ready,PORT_IN_PS,331.3,600
u_tile_n2,sub_valid,SPINE_OUT_PS,655.9,850
u_tile_n2,syn_data,SPINE_IN_PS,293.2,780
u_tile_n2,syn_ready,SPINE_OUT_PS,551.6,850
u_tile_n2,syn_valid,SPINE_IN_PS,234.8,780
u_tile_n3,ctl_busy,PORT_OUT_PS,147.2,556
u_tile_n3,ctl_done,PORT_OUT_PS,159.2,556
u_tile_n3,ctl_error,PORT_OUT_PS,139.3,556
u_tile_n3,ctl_length,PORT_OUT_PS,167.1,556
u_tile_n3,ctl_start,PORT_IN_PS,348.8,600
u_tile_n3,ctx_init_addr,SPINE_IN_PS,244.1,780
u_tile_n3,ctx_init_data,SPINE_IN_PS,233.8,780
u_tile_n3,ctx_init_valid,SPINE_IN_PS,270.2,780
u_tile_n3,rst_n,SPINE_IN_PS,312.6,780
u_tile_n3,scan_in,SPINE_IN_PS,224.3,780
u_tile_n3,sub_bytes,SPINE_OUT_PS,479.7,850
u_tile_n3,sub_data,SPINE_OUT_PS,521.9,850
u_tile_n3,sub_last,SPINE_OUT_PS,458.2,850
u_tile_n3,sub_ready,PORT_IN_PS,392.0,600
u_tile_n3,sub_valid,SPINE_OUT_PS,685.2,850
u_tile_n3,syn_data,SPINE_IN_PS,317.5,780
u_tile_n3,syn_ready,SPINE_OUT_PS,423.2,850
u_tile_n3,syn_valid,SPINE_IN_PS,213.5,780
u_tile_s0,ctl_busy,PORT_OUT_PS,251.5,556
u_tile_s0,ctl_done,PORT_OUT_PS,135.1,556
u_tile_s0,ctl_error,PORT_OUT_PS,187.1,556
u_tile_s0,ctl_length,PORT_OUT_PS,182.1,556
u_tile_s0,ctl_start,PORT_IN_PS,449.1,600
u_tile_s0,ctx_init_addr,SPINE_IN_PS,397.1,780
u_tile_s0,ctx_init_data,SPINE_IN_PS,431.9,780
u_tile_s0,ctx_init_valid,SPINE_IN_PS,315.3,780
u_tile_s0,rst_n,SPINE_IN_PS,580.8,780
u_tile_s0,scan_in,SPINE_IN_PS,684.8,780
u_tile_s0,sub_bytes,SPINE_OUT_PS,332.7,850
u_tile_s0,sub_data,SPINE_OUT_PS,388.6,850
u_tile_s0,sub_last,SPINE_OUT_PS,336.8,850
u_tile_s0,sub_ready,PORT_IN_PS,312.1,600
u_tile_s0,sub_valid,SPINE_OUT_PS,647.3,850
u_tile_s0,syn_data,SPINE_IN_PS,256.0,780
u_tile_s0,syn_ready,SPINE_OUT_PS,542.2,850
u_tile_s0,syn_valid,SPINE_IN_PS,232.3,780
u_tile_s1,ctl_busy,PORT_OUT_PS,187.7,556
u_tile_s1,ctl_done,PORT_OUT_PS,90.8,556
u_tile_s1,ctl_error,PORT_OUT_PS,164.6,556
u_tile_s1,ctl_length,PORT_OUT_PS,134.0,556
u_tile_s1,ctl_start,PORT_IN_PS,388.9,600
u_tile_s1,ctx_init_addr,SPINE_IN_PS,332.5,780
u_tile_s1,ctx_init_data,SPINE_IN_PS,388.5,780
u_tile_s1,ctx_init_valid,SPINE_IN_PS,349.9,780
u_tile_s1,rst_n,SPINE_IN_PS,268.5,780
u_tile_s1,scan_in,SPINE_IN_PS,511.0,780
u_tile_s1,sub_bytes,SPINE_OUT_PS,266.1,850
u_tile_s1,sub_data,SPINE_OUT_PS,237.0,850
u_tile_s1,sub_last,SPINE_OUT_PS,193.1,850
u_tile_s1,sub_ready,PORT_IN_PS,218.5,600
u_tile_s1,sub_valid,SPINE_OUT_PS,553.4,850
u_tile_s1,syn_data,SPINE_IN_PS,260.5,780
u_tile_s1,syn_ready,SPINE_OUT_PS,562.8,850
u_tile_s1,syn_valid,SPINE_IN_PS,252.4,780
u_tile_s2,ctl_busy,PORT_OUT_PS,165.8,556
u_tile_s2,ctl_done,PORT_OUT_PS,96.4,556
u_tile_s2,ctl_error,PORT_OUT_PS,100.5,556
u_tile_s2,ctl_length,PORT_OUT_PS,112.1,556
u_tile_s2,ctl_start,PORT_IN_PS,322.3,600
u_tile_s2,ctx_init_addr,SPINE_IN_PS,312.2,780
u_tile_s2,ctx_init_data,SPINE_IN_PS,275.0,780
u_tile_s2,ctx_init_valid,SPINE_IN_PS,273.5,780
u_tile_s2,rst_n,SPINE_IN_PS,370.9,780
u_tile_s2,scan_in,SPINE_IN_PS,548.8,780
u_tile_s2,sub_bytes,SPINE_OUT_PS,455.1,850
u_tile_s2,sub_data,SPINE_OUT_PS,451.8,850
u_tile_s2,sub_last,SPINE_OUT_PS,391.7,850
u_tile_s2,sub_ready,PORT_IN_PS,415.8,600
u_tile_s2,sub_valid,SPINE_OUT_PS,768.3,850
u_tile_s2,syn_data,SPINE_IN_PS,327.2,780
u_tile_s2,syn_ready,SPINE_OUT_PS,571.7,850
u_tile_s2,syn_valid,SPINE_IN_PS,204.2,780
u_tile_s3,ctl_busy,PORT_OUT_PS,143.2,556
u_tile_s3,ctl_done,PORT_OUT_PS,123.0,556
u_tile_s3,ctl_error,PORT_OUT_PS,120.4,556
u_tile_s3,ctl_length,PORT_OUT_PS,132.2,556
u_tile_s3,ctl_start,PORT_IN_PS,349.6,600
u_tile_s3,ctx_init_addr,SPINE_IN_PS,266.1,780
u_tile_s3,ctx_init_data,SPINE_IN_PS,266.0,780
u_tile_s3,ctx_init_valid,SPINE_IN_PS,299.1,780
u_tile_s3,rst_n,SPINE_IN_PS,430.3,780
u_tile_s3,scan_in,SPINE_IN_PS,725.4,780
u_tile_s3,sub_bytes,SPINE_OUT_PS,615.4,850
u_tile_s3,sub_data,SPINE_OUT_PS,799.7,850
u_tile_s3,sub_last,SPINE_OUT_PS,672.3,850
u_tile_s3,sub_ready,PORT_IN_PS,547.7,600
u_tile_s3,sub_valid,SPINE_OUT_PS,825.8,850
u_tile_s3,syn_data,SPINE_IN_PS,307.8,780
u_tile_s3,syn_ready,SPINE_OUT_PS,559.2,850
u_tile_s3,syn_valid,SPINE_IN_PS,248.8,780
