# Release 1.1's routed databases, the metal ECO's start; written by make metal-checksums
11acf3d1fa9b3c1dd91f0ad043c27ce81d539a038c0bbc253b3744673d5b2dc5  irc_asap7/final.odb
83f90879750f813ca0f9ba56500ff3a15dc3bf764ff5922048c99732f9e2795c  irc_asap7/final.def
ac7fab027f8f8246ee6811947f90e91d6826ea965cd768e60bf75f4d5532ee47  irc_asap7/final.v
983c72d9acf33c8d10fdeb05a9db701954d5aaeffeddcd6a489821ea1a655088  irc_asap7/final.spef
0575b4e5615ff9b6e15f84a564d0fbc1d3feb2662dfb78fe3f878880ff5dfd34  irc_asap7/final.gds
b625cf448e4970562fc098159d3133c3ccb5950e58f55fa777806cc9339adce0  irc_ihp/final.odb
43e5273f887ce5c00f97c2cd09151564582f8b7752ff744a56cdff262d052df7  irc_ihp/final.def
1846df4d83565e7a843d673cb8c87aecdd9edce581475983f8bebf79a2827c4f  irc_ihp/final.v
0e55d505d8c127ad95e416ccb58541c03283ed167ce5506ab963dcc412ac23cc  irc_ihp/final.spef
8e823c8b8b54ca46b98e36b3c6437681b328a25b2a7eb343b218f61a275a8f71  irc_ihp/final.gds
6198b85e1ec71c40c81b79ca9a9932b8cd2b6e7cdb3a510e761cb21a2c2a173f  pair_asap7/final.odb
4dc2e4ddf7660e30604f1f1f8c17da621d6c6554570b3aff5e8ca5a3afbf8425  pair_asap7/final.def
106cfde9de336e168d48b0a4a16cc54d57b4b89745e0b39c4d11a7f33dd71a95  pair_asap7/final.v
66c6ce2687de7dff4516a8c5f63c7ffd11faba008a891388abc0bddea5580814  pair_asap7/final.spef
a93c5113125a4c4fade7a877438f0ba0dba1369b6609fa0fa13b9792880306c4  pair_asap7/final.gds
9cb1eed590dcea836144404930098a26a41d810d7c9ad529c3c8a4ab0d053d6d  pair_ihp/final.odb
38559a570852cff93c5cef0a041b61956b40fbcda6f37506e8e2b9b8e3c6aba6  pair_ihp/final.def
1d54a57515bddf0f9b5999a85f4a6ed0fb1ac5fdedb7a8eb75653c5f6d006718  pair_ihp/final.v
a2f327bb28d71aea0ac7c8e5caf5da289ab640a2312bb3042cf9f0736c611614  pair_ihp/final.spef
169b3c9c2e5e0f1dd16327e61c684d29e117b964d3d3280a351c53993f6ae59a  pair_ihp/final.gds
