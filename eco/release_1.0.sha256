# Release 1.0's routed databases, the ECO's start; written by make eco-checksums
17b3f10257066a555ff5ce88b79b371dde9b02c72be0bcacc0309294079fb23c  irc_asap7/final.odb
a51f5a4cf4a4cd7b6291605daad498e4db0b5d60d14dbf3005c458a3dd6dc774  irc_asap7/final.def
6387202576c1f46d5503041c58aa6e1253552bc64ac9fcb7686e561d6a6eeae5  irc_asap7/final.v
1c48825546f5c5c1bb028a4abdbdb8814530ca44f202388c30f1ffbc76c019b1  irc_asap7/final.gds
1ea1e357b98245404a16a87a90f052bca9c1f535074395c92f3411d6cffc29d9  irc_ihp/final.odb
28de91146bd2dc9b5f2b0984923dd8d816dbd5008d3e9c1503fa141b38ceeba2  irc_ihp/final.def
5c2d0b3bf2b947c47e457cd3d69f5a8d0d04195f9473eef53f44a742ee202690  irc_ihp/final.v
f7ec36efe531fa61e7cbbe3b2547cf3b53cfe4991be55d721f128f512d86ddab  irc_ihp/final.gds
1dd470af6e80fb22da54286bae480f8e208b7a12c768af5ecb9bb30fbfa3ee31  pair_asap7/final.odb
4dc2e4ddf7660e30604f1f1f8c17da621d6c6554570b3aff5e8ca5a3afbf8425  pair_asap7/final.def
f3ab5ce261257b7a714ae27659927c8419b421e09471d2af0dabb2217d20c697  pair_asap7/final.v
ccdb8b45729b67ed71022ea4f14391eca9cfe6e692090d03079279031b98e84e  pair_asap7/final.gds
429d4b43a688d7cb290a38ef860eb6a893e45c1e0344a623fb8d9230f2931d97  pair_ihp/final.odb
38559a570852cff93c5cef0a041b61956b40fbcda6f37506e8e2b9b8e3c6aba6  pair_ihp/final.def
9d8859c87bbe60fc9b036877e3debe0b2a3d1ff2217f96d3f13f681119e38047  pair_ihp/final.v
b70f7c92c07e740819452a56d0528e951d53644ce7d8257c01a337c5f8008623  pair_ihp/final.gds
