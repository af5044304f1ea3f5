# a1: four pipelines, four coders and the merge partition

config full

# Top parameters
parameter NPIPE 4
parameter NCODER 4

# Grid spacing in um. Column widths and row heights follow the widest and
# tallest abstract in each, so the origins are worked out at flow time.
channel 20
margin 20
halo 2

# Placement blockage, in um from the partition edge, beside every memory
# within reach of that edge
keepout 4 reach 6

# instance master column row orientation
place g_pipe0.u_pipe0    imgpipe   0 2 N
place g_pipe1.u_pipe1    imgpipe   1 2 FS
place g_pipe2.u_pipe2    imgpipe   2 2 FN
place g_coder0.u_coder0  entcoder  0 1 S
place g_merge.u_merge    strmerge  1 1 N
place g_coder2.u_coder2  entcoder  2 1 FS
place g_coder1.u_coder1  entcoder  0 0 FN
place g_pipe3.u_pipe3    imgpipe   1 0 S
place g_coder3.u_coder3  entcoder  2 0 N
