# Release 1.1's build (make signoff of commit 9de1eef, from commit 8f41634's build inputs): sha256 of each level's
# synthesized netlist, final netlist and final DEF, as sha256sum prints them from the project's root
6091f786fa7830fb7d4c3d943869355820d96c8279d213a6b140122fe0f1e203  build/rtu_tile/synth.v
7ce4b1616b562591129764d9e5a35474838abe8689c7978b2846111cc4f456b4  build/rtu_tile/finish.v
f10f3dafcaa245f6038125674c000736d42a5c4d599aad479fc6d6b020a80136  build/rtu_tile/finish.def
5ca2e104e102926b6d2c1491d189ef565e17ec7d7eb7e3219b86eb50be5367cb  build/rtu/synth.v
a273828bc00596d65d94260f84dc668d501261e6c7933c86d99507b25df01100  build/rtu/finish.v
72de260842ffef47eb2de996bfca301f73a55413fc9ef56ccba33d1683e991a8  build/rtu/finish.def
