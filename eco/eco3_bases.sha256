# Released bases of ECO 3: final DEF and GDS of each layout that it mends
8fa4fa1c2d69abd3e847388cc14a865042203ff16f8a88d698699dcf4d71db1d  part/final.def
7d38ac5910ad7361cf494302b159f43776ea175636d92d56fee7199b8336c7d2  part/final.gds
1d63f7fe1991427aa8a3240cc5f09325fee0b02017caa3d6b610521ef79e4dc8  grade/final.def
3f49dae2982521627b8a4d2a91958b21ddc0e290130df429d6b2747c2b2262d5  grade/final.gds
c76968cab5f81aa497b9b17bc916ffa0a09edfc72d69f1c9d0c96aa629bc1e60  revb/final.def
27c96bc790b52ef28483a2e9f0055d8bcd24cbfcc805d7b55f3c139010782f20  revb/final.gds
1b4254af4124534da288fd39bf9c98de8dc9109bb0ac4408cfa71fc4756f7381  revc/final.def
0a8f7c73af25301e45a4cbb05270888e29d64339e7985ddff93a89295a0a864e  revc/final.gds
