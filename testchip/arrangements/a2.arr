# a2: six pipelines, three coders and the merge partition

config full

# Top parameters
parameter NPIPE 6
parameter NCODER 3

# Core period in ps, set from this arrangement's own baseline and from the
# baseline after the netlist drop (test chip specification, Period)
period 1480
drop_period 1410

channel 20
margin 20
halo 2
keepout 4 reach 6

# instance master column row orientation
place g_pipe0.u_pipe0    imgpipe   0 1 N
place g_pipe1.u_pipe1    imgpipe   1 1 FS
place g_pipe2.u_pipe2    imgpipe   2 1 FN
place g_pipe3.u_pipe3    imgpipe   3 1 S
place g_pipe4.u_pipe4    imgpipe   4 1 N
place g_pipe5.u_pipe5    imgpipe   0 0 FS
place g_coder0.u_coder0  entcoder  1 0 S
place g_merge.u_merge    strmerge  2 0 N
place g_coder1.u_coder1  entcoder  3 0 FN
place g_coder2.u_coder2  entcoder  4 0 FS
