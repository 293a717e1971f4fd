import pya

view = pya.LayoutView()
view.create_layout(True)
view.insert_image(pya.Image(source))
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(image, int(width), int(width))
