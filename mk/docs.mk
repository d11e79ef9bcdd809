# layout pictures in the documents, scaled from the final stage's picture
doc/images/kestrel_sf.png: picture-kestrel_sf
	convert $(BUILD)/kestrel_sf/final.png -resize 640x $@

doc/images/ksf_bank.png: picture-ksf_bank
	convert $(BUILD)/ksf_bank/final.png -resize 260x $@

pictures: doc/images/kestrel_sf.png doc/images/ksf_bank.png
.PHONY: pictures
