# r1: reduced chip for CI, two pipelines, one coder and the merge partition

config reduced

# Top parameters
parameter NPIPE 2
parameter NCODER 1

channel 12
margin 12
halo 2
keepout 3 reach 6

# instance master column row orientation
place g_pipe0.u_pipe0    imgpipe   0 1 N
place g_pipe1.u_pipe1    imgpipe   1 1 FS
place g_coder0.u_coder0  entcoder  0 0 FN
place g_merge.u_merge    strmerge  1 0 S
