# SHA-256 of the final DEFs of release 1.1 (commit aee17d3), from its recording
# runs, which its release runs on a fresh clone gave again
5272e6a8ad07964ce78519b1868ca4eee443fdcf1fdb585f1be7253836a9623d  build/dla_link/final.def
36814a6877a4aa1bb35f55426febdbeabde66b9eea912246f3ee3d3457e0e43f  build/dla_top/final.def
