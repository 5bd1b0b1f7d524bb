# written by scripts/tile_budgets.py --table
tile,port,group,share_ps,budget_ps
u_tile_n0,ctl_busy,PORT_OUT_PS,451.5,556
u_tile_n0,ctl_done,PORT_OUT_PS,499.9,556
u_tile_n0,ctl_error,PORT_OUT_PS,345.2,556
u_tile_n0,ctl_length,PORT_OUT_PS,401.2,556
u_tile_n0,ctl_start,PORT_IN_PS,340.4,600
u_tile_n0,ctx_init_addr,SPINE_IN_PS,340.3,780
u_tile_n0,ctx_init_data,SPINE_IN_PS,333.6,780
u_tile_n0,ctx_init_valid,SPINE_IN_PS,312.6,780
u_tile_n0,rst_n,SPINE_IN_PS,783.3,780
u_tile_n0,scan_in,SPINE_IN_PS,240.1,780
u_tile_n0,sub_bytes,SPINE_OUT_PS,632.4,850
u_tile_n0,sub_data,SPINE_OUT_PS,589.8,850
u_tile_n0,sub_last,SPINE_OUT_PS,532.5,850
u_tile_n0,sub_ready,PORT_IN_PS,293.8,600
u_tile_n0,sub_valid,SPINE_OUT_PS,582.9,850
u_tile_n0,syn_data,SPINE_IN_PS,223.3,780
u_tile_n0,syn_ready,SPINE_OUT_PS,460.1,850
u_tile_n0,syn_valid,SPINE_IN_PS,200.8,780
u_tile_n1,ctl_busy,PORT_OUT_PS,255.0,556
u_tile_n1,ctl_done,PORT_OUT_PS,344.8,556
u_tile_n1,ctl_error,PORT_OUT_PS,186.9,556
u_tile_n1,ctl_length,PORT_OUT_PS,187.9,556
u_tile_n1,ctl_start,PORT_IN_PS,345.1,600
u_tile_n1,ctx_init_addr,SPINE_IN_PS,320.9,780
u_tile_n1,ctx_init_data,SPINE_IN_PS,305.2,780
u_tile_n1,ctx_init_valid,SPINE_IN_PS,271.7,780
u_tile_n1,rst_n,SPINE_IN_PS,290.5,780
u_tile_n1,scan_in,SPINE_IN_PS,248.3,780
u_tile_n1,sub_bytes,SPINE_OUT_PS,343.3,850
u_tile_n1,sub_data,SPINE_OUT_PS,380.3,850
u_tile_n1,sub_last,SPINE_OUT_PS,284.2,850
u_tile_n1,sub_ready,PORT_IN_PS,212.5,600
u_tile_n1,sub_valid,SPINE_OUT_PS,566.1,850
u_tile_n1,syn_data,SPINE_IN_PS,297.9,780
u_tile_n1,syn_ready,SPINE_OUT_PS,629.0,850
u_tile_n1,syn_valid,SPINE_IN_PS,278.3,780
u_tile_n2,ctl_busy,PORT_OUT_PS,204.6,556
u_tile_n2,ctl_done,PORT_OUT_PS,154.1,556
u_tile_n2,ctl_error,PORT_OUT_PS,333.4,556
u_tile_n2,ctl_length,PORT_OUT_PS,176.0,556
u_tile_n2,ctl_start,PORT_IN_PS,482.7,600
u_tile_n2,ctx_init_addr,SPINE_IN_PS,213.1,780
u_tile_n2,ctx_init_data,SPINE_IN_PS,251.9,780
u_tile_n2,ctx_init_valid,SPINE_IN_PS,458.1,780
u_tile_n2,rst_n,SPINE_IN_PS,501.6,780
u_tile_n2,scan_in,SPINE_IN_PS,230.0,780
u_tile_n2,sub_bytes,SPINE_OUT_PS,236.6,850
u_tile_n2,sub_data,SPINE_OUT_PS,249.3,850
u_tile_n2,sub_last,SPINE_OUT_PS,215.0,850
u_tile_n2,sub_ready,PORT_IN_PS,220.9,600
u_tile_n2,sub_valid,SPINE_OUT_PS,529.6,850
u_tile_n2,syn_data,SPINE_IN_PS,553.8,780
u_tile_n2,syn_ready,SPINE_OUT_PS,545.5,850
u_tile_n2,syn_valid,SPINE_IN_PS,445.7,780
u_tile_n3,ctl_busy,PORT_OUT_PS,369.4,556
u_tile_n3,ctl_done,PORT_OUT_PS,321.5,556
u_tile_n3,ctl_error,PORT_OUT_PS,469.1,556
u_tile_n3,ctl_length,PORT_OUT_PS,387.4,556
u_tile_n3,ctl_start,PORT_IN_PS,714.7,600
u_tile_n3,ctx_init_addr,SPINE_IN_PS,575.5,780
u_tile_n3,ctx_init_data,SPINE_IN_PS,362.9,780
u_tile_n3,ctx_init_valid,SPINE_IN_PS,603.7,780
u_tile_n3,rst_n,SPINE_IN_PS,693.7,780
u_tile_n3,scan_in,SPINE_IN_PS,233.5,780
u_tile_n3,sub_bytes,SPINE_OUT_PS,297.6,850
u_tile_n3,sub_data,SPINE_OUT_PS,308.5,850
u_tile_n3,sub_last,SPINE_OUT_PS,255.8,850
u_tile_n3,sub_ready,PORT_IN_PS,314.0,600
u_tile_n3,sub_valid,SPINE_OUT_PS,565.6,850
u_tile_n3,syn_data,SPINE_IN_PS,748.7,780
u_tile_n3,syn_ready,SPINE_OUT_PS,652.2,850
u_tile_n3,syn_valid,SPINE_IN_PS,325.5,780
u_tile_s0,ctl_busy,PORT_OUT_PS,483.4,556
u_tile_s0,ctl_done,PORT_OUT_PS,478.7,556
u_tile_s0,ctl_error,PORT_OUT_PS,377.0,556
u_tile_s0,ctl_length,PORT_OUT_PS,588.2,556
u_tile_s0,ctl_start,PORT_IN_PS,371.2,600
u_tile_s0,ctx_init_addr,SPINE_IN_PS,671.0,780
u_tile_s0,ctx_init_data,SPINE_IN_PS,781.0,780
u_tile_s0,ctx_init_valid,SPINE_IN_PS,344.8,780
u_tile_s0,rst_n,SPINE_IN_PS,845.0,780
u_tile_s0,scan_in,SPINE_IN_PS,715.0,780
u_tile_s0,sub_bytes,SPINE_OUT_PS,571.4,850
u_tile_s0,sub_data,SPINE_OUT_PS,634.9,850
u_tile_s0,sub_last,SPINE_OUT_PS,461.5,850
u_tile_s0,sub_ready,PORT_IN_PS,489.0,600
u_tile_s0,sub_valid,SPINE_OUT_PS,725.4,850
u_tile_s0,syn_data,SPINE_IN_PS,258.0,780
u_tile_s0,syn_ready,SPINE_OUT_PS,567.2,850
u_tile_s0,syn_valid,SPINE_IN_PS,265.9,780
u_tile_s1,ctl_busy,PORT_OUT_PS,307.5,556
u_tile_s1,ctl_done,PORT_OUT_PS,203.1,556
u_tile_s1,ctl_error,PORT_OUT_PS,159.9,556
u_tile_s1,ctl_length,PORT_OUT_PS,230.3,556
u_tile_s1,ctl_start,PORT_IN_PS,403.7,600
u_tile_s1,ctx_init_addr,SPINE_IN_PS,398.3,780
u_tile_s1,ctx_init_data,SPINE_IN_PS,329.3,780
u_tile_s1,ctx_init_valid,SPINE_IN_PS,322.4,780
u_tile_s1,rst_n,SPINE_IN_PS,651.5,780
u_tile_s1,scan_in,SPINE_IN_PS,599.0,780
u_tile_s1,sub_bytes,SPINE_OUT_PS,420.1,850
u_tile_s1,sub_data,SPINE_OUT_PS,448.3,850
u_tile_s1,sub_last,SPINE_OUT_PS,334.6,850
u_tile_s1,sub_ready,PORT_IN_PS,306.6,600
u_tile_s1,sub_valid,SPINE_OUT_PS,672.2,850
u_tile_s1,syn_data,SPINE_IN_PS,430.5,780
u_tile_s1,syn_ready,SPINE_OUT_PS,642.0,850
u_tile_s1,syn_valid,SPINE_IN_PS,325.1,780
u_tile_s2,ctl_busy,PORT_OUT_PS,186.0,556
u_tile_s2,ctl_done,PORT_OUT_PS,105.4,556
u_tile_s2,ctl_error,PORT_OUT_PS,168.2,556
u_tile_s2,ctl_length,PORT_OUT_PS,201.1,556
u_tile_s2,ctl_start,PORT_IN_PS,580.0,600
u_tile_s2,ctx_init_addr,SPINE_IN_PS,233.2,780
u_tile_s2,ctx_init_data,SPINE_IN_PS,264.5,780
u_tile_s2,ctx_init_valid,SPINE_IN_PS,658.6,780
u_tile_s2,rst_n,SPINE_IN_PS,700.6,780
u_tile_s2,scan_in,SPINE_IN_PS,476.6,780
u_tile_s2,sub_bytes,SPINE_OUT_PS,247.7,850
u_tile_s2,sub_data,SPINE_OUT_PS,215.9,850
u_tile_s2,sub_last,SPINE_OUT_PS,167.8,850
u_tile_s2,sub_ready,PORT_IN_PS,239.6,600
u_tile_s2,sub_valid,SPINE_OUT_PS,519.3,850
u_tile_s2,syn_data,SPINE_IN_PS,680.6,780
u_tile_s2,syn_ready,SPINE_OUT_PS,823.5,850
u_tile_s2,syn_valid,SPINE_IN_PS,529.8,780
u_tile_s3,ctl_busy,PORT_OUT_PS,335.9,556
u_tile_s3,ctl_done,PORT_OUT_PS,267.6,556
u_tile_s3,ctl_error,PORT_OUT_PS,327.6,556
u_tile_s3,ctl_length,PORT_OUT_PS,342.1,556
u_tile_s3,ctl_start,PORT_IN_PS,667.1,600
u_tile_s3,ctx_init_addr,SPINE_IN_PS,646.1,780
u_tile_s3,ctx_init_data,SPINE_IN_PS,377.5,780
u_tile_s3,ctx_init_valid,SPINE_IN_PS,623.1,780
u_tile_s3,rst_n,SPINE_IN_PS,468.4,780
u_tile_s3,scan_in,SPINE_IN_PS,683.1,780
u_tile_s3,sub_bytes,SPINE_OUT_PS,352.1,850
u_tile_s3,sub_data,SPINE_OUT_PS,426.8,850
u_tile_s3,sub_last,SPINE_OUT_PS,342.4,850
u_tile_s3,sub_ready,PORT_IN_PS,355.7,600
u_tile_s3,sub_valid,SPINE_OUT_PS,675.6,850
u_tile_s3,syn_data,SPINE_IN_PS,782.1,780
u_tile_s3,syn_ready,SPINE_OUT_PS,821.8,850
u_tile_s3,syn_valid,SPINE_IN_PS,661.1,780
