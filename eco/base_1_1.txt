# Written by scripts/base_check.py from release run R2's build
4d29db0d8ac4f361728deab3e7519e77f7ad28dfe2c4696e54dd7657e9f0ba87  build/vre_channel/synth/synth.v
cf7bc9f0e1373fdc2491295a14b3caa8d98d173cae959c71e488b310997419b9  build/vre_top/synth/synth.v
00c75b3707d59a54f7365b4fe28f499a80f42622d04bcb0e270045e9480d652f  build/vre_channel/results/ihp-sg13g2/vre_channel/base/6_final.odb
6d1b26a2c8103286d94db2062ed2d4f42c19cb159b75a76801d02e1d7cf9f2fd  build/vre_channel/results/ihp-sg13g2/vre_channel/base/6_final.v
5dbf086813aa8db0246f20c6023c1fc613490b3d0bdf959d5a08e7d0d76d34de  build/vre_channel/results/ihp-sg13g2/vre_channel/base/6_final.gds
741c5595d493518dda25b94af580585fee9e34acc33c844e2599a03fc5e6cf64  build/vre_channel/results/ihp-sg13g2/vre_channel/base/vre_channel.lef
df658b3972914677e9fafc9271b0166303476012ee6c3ba94a11060e71e9e829  build/vre_channel/results/ihp-sg13g2/vre_channel/base/vre_channel_slow.lib
e0bf36a1b0b5b7cf75795fd8d55cba7d2208acba278ef0d2e84e75502fb2bab7  build/vre_channel/results/ihp-sg13g2/vre_channel/base/vre_channel_fast.lib
931b8142341876464a9e52983e4ed9977d24a81242388aa20f874a463f304e0d  build/vre_channel/results/ihp-sg13g2/vre_channel/base/vre_channel_typ.lib
913343f6b8641155486498b2d59c0e68ebd2e3390aa69a3c6ec2a03e045423f1  build/vre_top/results/ihp-sg13g2/vre_top/base/6_final.odb
cd37e4fa6660f058c3f78bf50a00682f7193ffbd87265012bdf09803f5a05bf5  build/vre_top/results/ihp-sg13g2/vre_top/base/6_final.v
94f6e60ddd35257c550df532294d474499b738a87f32d6fccd9bdbc228ec8988  build/vre_top/results/ihp-sg13g2/vre_top/base/6_final.gds
