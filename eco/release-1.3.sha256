# SHA-256 of the final DEFs of release 1.3 (commit 8e10b99): the top from its
# recording runs, which its release run on a fresh clone gave again, and the
# partition, release 1.2's, as in eco/release-1.2.sha256
a111f6858998f22abf57801de3c899792c0b8bb74569627ed9cfde9257f62fd8  build/metal/dla_top/final.def
7c1f8263c2d29eb86a0626ca19ce6b16cf9cb95b14ec224fb3889cb0c3b3f59d  build/release-1.2/build/eco/dla_link/final.def
