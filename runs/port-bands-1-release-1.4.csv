# written by scripts/tile_budgets.py --table
tile,port,group,share_ps,budget_ps
u_tile_n0,ctl_busy,PORT_OUT_PS,415.3,556
u_tile_n0,ctl_done,PORT_OUT_PS,567.4,556
u_tile_n0,ctl_error,PORT_OUT_PS,291.7,556
u_tile_n0,ctl_length,PORT_OUT_PS,380.6,556
u_tile_n0,ctl_start,PORT_IN_PS,332.1,600
u_tile_n0,ctx_init_addr,SPINE_IN_PS,340.3,780
u_tile_n0,ctx_init_data,SPINE_IN_PS,380.2,780
u_tile_n0,ctx_init_valid,SPINE_IN_PS,336.6,780
u_tile_n0,rst_n,SPINE_IN_PS,572.7,780
u_tile_n0,scan_in,SPINE_IN_PS,234.8,780
u_tile_n0,sub_bytes,SPINE_OUT_PS,628.8,850
u_tile_n0,sub_data,SPINE_OUT_PS,620.3,850
u_tile_n0,sub_last,SPINE_OUT_PS,525.6,850
u_tile_n0,sub_ready,PORT_IN_PS,419.1,600
u_tile_n0,sub_valid,SPINE_OUT_PS,592.8,850
u_tile_n0,syn_data,SPINE_IN_PS,223.5,780
u_tile_n0,syn_ready,SPINE_OUT_PS,640.5,850
u_tile_n0,syn_valid,SPINE_IN_PS,193.4,780
u_tile_n1,ctl_busy,PORT_OUT_PS,308.5,556
u_tile_n1,ctl_done,PORT_OUT_PS,349.8,556
u_tile_n1,ctl_error,PORT_OUT_PS,272.2,556
u_tile_n1,ctl_length,PORT_OUT_PS,189.0,556
u_tile_n1,ctl_start,PORT_IN_PS,337.8,600
u_tile_n1,ctx_init_addr,SPINE_IN_PS,259.7,780
u_tile_n1,ctx_init_data,SPINE_IN_PS,280.5,780
u_tile_n1,ctx_init_valid,SPINE_IN_PS,353.3,780
u_tile_n1,rst_n,SPINE_IN_PS,334.7,780
u_tile_n1,scan_in,SPINE_IN_PS,241.6,780
u_tile_n1,sub_bytes,SPINE_OUT_PS,323.7,850
u_tile_n1,sub_data,SPINE_OUT_PS,382.1,850
u_tile_n1,sub_last,SPINE_OUT_PS,350.6,850
u_tile_n1,sub_ready,PORT_IN_PS,276.0,600
u_tile_n1,sub_valid,SPINE_OUT_PS,500.6,850
u_tile_n1,syn_data,SPINE_IN_PS,295.0,780
u_tile_n1,syn_ready,SPINE_OUT_PS,627.1,850
u_tile_n1,syn_valid,SPINE_IN_PS,268.5,780
u_tile_n2,ctl_busy,PORT_OUT_PS,157.2,556
u_tile_n2,ctl_done,PORT_OUT_PS,144.8,556
u_tile_n2,ctl_error,PORT_OUT_PS,301.7,556
u_tile_n2,ctl_length,PORT_OUT_PS,204.4,556
u_tile_n2,ctl_start,PORT_IN_PS,488.2,600
u_tile_n2,ctx_init_addr,SPINE_IN_PS,245.0,780
u_tile_n2,ctx_init_data,SPINE_IN_PS,272.6,780
u_tile_n2,ctx_init_valid,SPINE_IN_PS,467.3,780
u_tile_n2,rst_n,SPINE_IN_PS,380.1,780
u_tile_n2,scan_in,SPINE_IN_PS,279.7,780
u_tile_n2,sub_bytes,SPINE_OUT_PS,212.2,850
u_tile_n2,sub_data,SPINE_OUT_PS,217.5,850
u_tile_n2,sub_last,SPINE_OUT_PS,204.7,850
u_tile_n2,sub_ready,PORT_IN_PS,234.0,600
u_tile_n2,sub_valid,SPINE_OUT_PS,585.2,850
u_tile_n2,syn_data,SPINE_IN_PS,620.6,780
u_tile_n2,syn_ready,SPINE_OUT_PS,682.1,850
u_tile_n2,syn_valid,SPINE_IN_PS,279.9,780
u_tile_n3,ctl_busy,PORT_OUT_PS,387.6,556
u_tile_n3,ctl_done,PORT_OUT_PS,276.3,556
u_tile_n3,ctl_error,PORT_OUT_PS,338.1,556
u_tile_n3,ctl_length,PORT_OUT_PS,356.0,556
u_tile_n3,ctl_start,PORT_IN_PS,761.1,600
u_tile_n3,ctx_init_addr,SPINE_IN_PS,430.8,780
u_tile_n3,ctx_init_data,SPINE_IN_PS,409.1,780
u_tile_n3,ctx_init_valid,SPINE_IN_PS,573.7,780
u_tile_n3,rst_n,SPINE_IN_PS,630.1,780
u_tile_n3,scan_in,SPINE_IN_PS,261.8,780
u_tile_n3,sub_bytes,SPINE_OUT_PS,279.6,850
u_tile_n3,sub_data,SPINE_OUT_PS,292.4,850
u_tile_n3,sub_last,SPINE_OUT_PS,276.6,850
u_tile_n3,sub_ready,PORT_IN_PS,292.8,600
u_tile_n3,sub_valid,SPINE_OUT_PS,457.5,850
u_tile_n3,syn_data,SPINE_IN_PS,752.1,780
u_tile_n3,syn_ready,SPINE_OUT_PS,581.8,850
u_tile_n3,syn_valid,SPINE_IN_PS,590.1,780
u_tile_s0,ctl_busy,PORT_OUT_PS,484.4,556
u_tile_s0,ctl_done,PORT_OUT_PS,482.8,556
u_tile_s0,ctl_error,PORT_OUT_PS,339.7,556
u_tile_s0,ctl_length,PORT_OUT_PS,449.8,556
u_tile_s0,ctl_start,PORT_IN_PS,353.2,600
u_tile_s0,ctx_init_addr,SPINE_IN_PS,694.6,780
u_tile_s0,ctx_init_data,SPINE_IN_PS,758.6,780
u_tile_s0,ctx_init_valid,SPINE_IN_PS,333.3,780
u_tile_s0,rst_n,SPINE_IN_PS,693.6,780
u_tile_s0,scan_in,SPINE_IN_PS,694.6,780
u_tile_s0,sub_bytes,SPINE_OUT_PS,484.6,850
u_tile_s0,sub_data,SPINE_OUT_PS,655.1,850
u_tile_s0,sub_last,SPINE_OUT_PS,737.3,850
u_tile_s0,sub_ready,PORT_IN_PS,480.5,600
u_tile_s0,sub_valid,SPINE_OUT_PS,732.2,850
u_tile_s0,syn_data,SPINE_IN_PS,253.8,780
u_tile_s0,syn_ready,SPINE_OUT_PS,537.3,850
u_tile_s0,syn_valid,SPINE_IN_PS,251.7,780
u_tile_s1,ctl_busy,PORT_OUT_PS,324.1,556
u_tile_s1,ctl_done,PORT_OUT_PS,228.5,556
u_tile_s1,ctl_error,PORT_OUT_PS,214.3,556
u_tile_s1,ctl_length,PORT_OUT_PS,156.4,556
u_tile_s1,ctl_start,PORT_IN_PS,386.7,600
u_tile_s1,ctx_init_addr,SPINE_IN_PS,408.6,780
u_tile_s1,ctx_init_data,SPINE_IN_PS,351.3,780
u_tile_s1,ctx_init_valid,SPINE_IN_PS,300.8,780
u_tile_s1,rst_n,SPINE_IN_PS,349.4,780
u_tile_s1,scan_in,SPINE_IN_PS,576.2,780
u_tile_s1,sub_bytes,SPINE_OUT_PS,400.6,850
u_tile_s1,sub_data,SPINE_OUT_PS,483.5,850
u_tile_s1,sub_last,SPINE_OUT_PS,295.1,850
u_tile_s1,sub_ready,PORT_IN_PS,381.9,600
u_tile_s1,sub_valid,SPINE_OUT_PS,597.0,850
u_tile_s1,syn_data,SPINE_IN_PS,476.8,780
u_tile_s1,syn_ready,SPINE_OUT_PS,812.1,850
u_tile_s1,syn_valid,SPINE_IN_PS,397.4,780
u_tile_s2,ctl_busy,PORT_OUT_PS,168.7,556
u_tile_s2,ctl_done,PORT_OUT_PS,124.6,556
u_tile_s2,ctl_error,PORT_OUT_PS,272.3,556
u_tile_s2,ctl_length,PORT_OUT_PS,280.6,556
u_tile_s2,ctl_start,PORT_IN_PS,590.7,600
u_tile_s2,ctx_init_addr,SPINE_IN_PS,219.2,780
u_tile_s2,ctx_init_data,SPINE_IN_PS,242.6,780
u_tile_s2,ctx_init_valid,SPINE_IN_PS,479.1,780
u_tile_s2,rst_n,SPINE_IN_PS,495.1,780
u_tile_s2,scan_in,SPINE_IN_PS,520.4,780
u_tile_s2,sub_bytes,SPINE_OUT_PS,259.5,850
u_tile_s2,sub_data,SPINE_OUT_PS,248.3,850
u_tile_s2,sub_last,SPINE_OUT_PS,201.0,850
u_tile_s2,sub_ready,PORT_IN_PS,189.3,600
u_tile_s2,sub_valid,SPINE_OUT_PS,670.9,850
u_tile_s2,syn_data,SPINE_IN_PS,737.7,780
u_tile_s2,syn_ready,SPINE_OUT_PS,859.6,850
u_tile_s2,syn_valid,SPINE_IN_PS,516.4,780
u_tile_s3,ctl_busy,PORT_OUT_PS,376.2,556
u_tile_s3,ctl_done,PORT_OUT_PS,310.7,556
u_tile_s3,ctl_error,PORT_OUT_PS,433.9,556
u_tile_s3,ctl_length,PORT_OUT_PS,550.5,556
u_tile_s3,ctl_start,PORT_IN_PS,803.9,600
u_tile_s3,ctx_init_addr,SPINE_IN_PS,443.2,780
u_tile_s3,ctx_init_data,SPINE_IN_PS,379.4,780
u_tile_s3,ctx_init_valid,SPINE_IN_PS,597.9,780
u_tile_s3,rst_n,SPINE_IN_PS,579.9,780
u_tile_s3,scan_in,SPINE_IN_PS,662.9,780
u_tile_s3,sub_bytes,SPINE_OUT_PS,430.0,850
u_tile_s3,sub_data,SPINE_OUT_PS,486.9,850
u_tile_s3,sub_last,SPINE_OUT_PS,380.3,850
u_tile_s3,sub_ready,PORT_IN_PS,388.6,600
u_tile_s3,sub_valid,SPINE_OUT_PS,789.0,850
u_tile_s3,syn_data,SPINE_IN_PS,773.9,780
u_tile_s3,syn_ready,SPINE_OUT_PS,673.7,850
u_tile_s3,syn_valid,SPINE_IN_PS,505.4,780
