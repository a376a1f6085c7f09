# SHA-256 of the final DEFs of release 1.2 (commit 88024e1), from its recording
# runs, which its release run on a fresh clone gave again
7c1f8263c2d29eb86a0626ca19ce6b16cf9cb95b14ec224fb3889cb0c3b3f59d  build/eco/dla_link/final.def
560989e58320272cd60b6cd514a12f30b003bd39e8b94b5dca7a4611dfb842a3  build/eco/dla_top/final.def
